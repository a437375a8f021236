source flow/common.tcl
source flow/metal_checks.tcl
read_db $::env(FLOW_METAL_START)
set before [cell_places]
compare_cell_places $before [cell_places]

# One functional inverter moves a site to the right.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_inv_1" && ![string match spare_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 480}] $y
        puts "metal_moved_cell: [$inst getName] moved by 0.48 um"
        break
    }
}
compare_cell_places $before [cell_places]
