source flow/common.tcl
source flow/checks.tcl
source flow/metal_checks.tcl

# The spare patch is made on the release's final database, fill included, and routed where it
# changed. No cell is added, moved or removed, so every layer below the wires stays as it was.
foreach view {final.odb final.def final.v} {
    file delete -force $build/$view
}
read_db $::env(FLOW_METAL_START)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
lassign $detail_layers bottom_layer top_layer

# PATCH
set rows [read_metal_patch $::env(FLOW_METAL_PATCH)]
check_metal_patch $rows $metal_spares
set cells_before [cell_places]
set pins_before [pin_nets]

# EDITS
# Each pin leaves its net, a tie's too, and joins the net that the patch gives. dont_touch is lifted
# from the instances and nets that the patch names, since the database refuses to connect them,
# and is set back afterwards.
global_route -start_incremental
set held {}
set touched [dict create]
foreach name [dict get $rows new] {
    odb::dbNet_create $block $name
}
foreach row [dict get $rows pins] {
    lassign $row kind inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set old [$iterm getNet]
    set net [$block findNet $net_name]
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] $old
    }
    $iterm connect $net
    dict set touched [$net getName] $net
}
foreach object [lsort -unique $held] {
    $object setDoNotTouch 1
}
check_metal_nets $touched $rows

# ROUTE
# Only the touched nets lose their wires. The router keeps the others where it can, and what it
# moves besides shows in the wire comparison after the stage.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/metal_drc.rpt -verbose 1

# Antenna faults are reported, not repaired, because a diode would be a new cell.
set antennas [check_antennas -report_file $build/reports/metal_antennas.rpt]
if {![file exists $build/reports/metal_drc.rpt]} {
    error "metal: the router wrote no marker report"
}
set markers [count_lines $build/reports/metal_drc.rpt {^violation type}]
puts "metal: [dict size $touched] nets routed again, $markers router markers, $antennas antenna nets"

# CELLS AND PINS
compare_cell_places $cells_before [cell_places]
compare_pin_nets $pins_before [pin_nets] $rows
check_supplies

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
puts "metal: [llength [dict get $rows pins]] pins joined, [llength [dict get $rows new]] new nets, database saved"
