source flow/common.tcl
source flow/checks.tcl

# Hold is repaired at the fast corner in the same session, because load repair can speed up
# short scan hops.
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macro_masters {
    read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_db $build/route.odb
source $build/floorplan_plan.tcl
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_wire_values
set_routing_layers -signal $signal_layers
set_dont_use $placement_dont_use
unset_dont_use $hold_cells

set block [ord::get_db_block]
set eco_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set eco_spef $build/reports/eco_extracted.spef

# Extracts the wires with sign-off's rules and hands the timer a copy for each corner, with the
# capacitance scaled as sign-off scales it for maximum and minimum RC.
proc read_corner_wires {} {
    extract_parasitics -ext_model_file $::eco_rules
    write_spef $::eco_spef
    set in [open $::eco_spef]
    set text [read $in]
    close $in
    foreach {corner scale} [list slow $::eco_slow_cap_scale fast $::eco_fast_cap_scale] {
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
            error "$::eco_spef has no capacitance unit of 1 PF"
        }
        set out [open $::eco_spef.$corner w]
        puts -nonewline $out $scaled
        close $out
        read_spef -corner $corner $::eco_spef.$corner
    }
}

# LOAD BEFORE THE ECO
read_corner_wires
catch {check_limits $build/reports/eco_before.rpt} found
puts "eco: before the ECO, $found"

set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# REPAIR
# The margin is taken from the slow-corner copy, so it is headroom over what sign-off will read.
global_route -start_incremental
repair_design -cap_margin $eco_cap_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Only new and resized cells may move in legalisation.
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} continue
    if {[[$inst getMaster] getName] ne [lindex [dict get $placed $name] 0]} {
        lappend resized $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 2] eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# TOUCHED NETS
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]
        && [lrange [dict get $placed $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $placed]}]
puts "eco: $added cells added, [llength $resized] resized, [dict size $touched] nets rerouted"
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# DETAILED ROUTE
lassign $detail_layers bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/eco_drc.rpt -verbose 1
set antennas [check_antennas -report_file $build/reports/eco_antennas.rpt]
if {$antennas} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build/reports/eco_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $build/reports/eco_antennas.rpt]
}
check_macros $keepout
check_supplies
save_stage eco

# CHECKS AFTER THE ECO
read_corner_wires
report_wns > $build/reports/eco_summary.rpt
report_tns >> $build/reports/eco_summary.rpt
report_worst_slack -max >> $build/reports/eco_summary.rpt
report_worst_slack -min >> $build/reports/eco_summary.rpt
report_design_area >> $build/reports/eco_summary.rpt
set drc_lines [count_lines $build/reports/eco_drc.rpt {\S}]
puts "eco: router report lines $drc_lines, antenna nets $antennas"
if {$drc_lines || $antennas} {
    error "eco: the router left markers in $build/reports/eco_drc.rpt or $antennas antenna nets"
}
check_limits $build/reports/eco_after.rpt
