source flow/common.tcl
source flow/checks.tcl
read_libraries
read_db $build/global_place.odb
source $build/floorplan_plan.tcl
read_constraints constraints/func.sdc
set_wire_values
set_routing_layers -signal $signal_layers
set_dont_use $placement_dont_use
optimizer_settings

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [$db findMaster sg13g2_and2_1]

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [[ord::get_db_block] makeNewNetName]]
        $iterm connect $net
    }
    return $net
}

# SCAN STITCH
set chains {}
set text [open $build/scan_chains.tsv]
gets $text
while {[gets $text line] >= 0} {
    lassign [split $line \t] chain position name clock
    dict lappend chains $chain $name
}
close $text

dict for {chain names} $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach name $names {
        set flop [$block findInst $name]
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [output_net $flop Q]
    }

    # scan_out = scan_en AND last flop, so the port stays low outside shift
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm X] connect $port_net
    set last_box [[$block findInst [lindex $names end]] getBBox]
    $gate setLocation [$last_box xMin] [$last_box yMin]
    $gate setPlacementStatus PLACED
}
puts "scan stitch: [dict size $chains] chains, [join [lmap {chain names} $chains { llength $names }] { }] flops"

# Constant drivers left without a load by the stitch go.
foreach inst [concat [$block getInsts] [$block getInsts]] {
    if {[catch {$inst getMaster}]} continue
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} continue
    if {[$inst isDoNotTouch]} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
    }
}
global_connect

# SRAM CAPTURE
# Global placement drew some capture registers up to 240 um from their A_DOUT pins towards their
# loads, those of the phase tables most, and load repair then put a buffer on the read. Each
# register is set under or over its pin, alternate bits a row further out since the pins are
# closer than a register is wide. Legalisation moves them little.
set dbu [$block getDbUnitsPerMicron]
set first_row [lindex [$block getRows] 0]
lassign [$first_row getOrigin] row_x row_y
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
set halo [expr {round($macro_halo * $dbu)}]
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] - bit]} continue
        set loads [lmap term [[$iterm getNet] getITerms] { if {$term eq $iterm} continue; set term }]
        set flop [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || ![string match sg13g2_sdf* [[$flop getMaster] getName]]} {
            error "[$macro getName]/A_DOUT\[$bit\] does not drive a single scan flop"
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$flop getMaster] getWidth] / 2}]
        set x [expr {$row_x + round(double($x - $row_x) / $site_width) * $site_width}]
        set rows_out [expr {1 + $bit % 2}]
        if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
            set row [expr {int(floor(double([$box yMin] - $halo - $row_y) / $row_height)) - $rows_out}]
        } else {
            set row [expr {int(ceil(double([$box yMax] + $halo - $row_y) / $row_height)) + $rows_out - 1}]
        }
        $flop setLocation $x [expr {$row_y + $row * $row_height}]
        $flop setPlacementStatus PLACED
        incr moved
    }
}
puts "sram capture: $moved registers set at their read pins"

# REPAIR AND LEGALISATION
# The scan enable and test mode nets are held by case analysis in this mode, and repair passes over
# held nets. Lift the case analysis while repairing so both get a buffer tree, then set it again.
# Every port that switches gets a buffer of its own, which sign-off asks for. The scan inputs are
# held as well and lose their case analysis for the same reason.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
buffer_ports
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode scan_in*}]
source flow/share_ties.tcl
source flow/fanout_trees.tcl
detailed_placement

# Spare gates and ties keep their places from here on, and the flops stay free for the clock tree.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
        $inst setPlacementStatus FIRM
    }
}
check_placement -verbose
check_macros $keepout
check_supplies
check_sram_reads $sram_read_reach

# PLACED TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $build/reports/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build/reports/place_hold.rpt
report_wns > $build/reports/place_summary.rpt
report_tns >> $build/reports/place_summary.rpt
report_design_area >> $build/reports/place_summary.rpt

save_stage place
write_verilog $build/place.v
