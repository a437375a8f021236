source flow/common.tcl
source flow/checks.tcl
source flow/eco_views.tcl

# The stage's database is written only once the layout in it has passed every check below.
file delete -force $build/eco.odb $build/eco.def

# MODES AND CORNERS
# Each mode is timed at the slow corner for setup and limits and at the fast corner for hold,
# as sign-off times them. Per end, hold in a fast scene here equals that of a session with the
# fast corner alone.
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $build/route.odb
source $build/floorplan_plan.tcl
set ::clock_tree_built 1
set scenes {}
foreach mode $eco_modes {
    set_mode $mode
    read_constraints constraints/$mode.sdc
    if {[info exists ::env(FLOW_ECO_SDC)]} {
        read_constraints $::env(FLOW_ECO_SDC)
    }
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    lappend scenes ${mode}_slow slow ${mode}_fast fast
}
set_mode func
set_wire_values
set_routing_layers -signal $signal_layers
set_dont_use $placement_dont_use
optimizer_settings
unset_dont_use $hold_cells

set block [ord::get_db_block]
lassign $detail_layers bottom_layer top_layer
set free_ports [get_ports $eco_free_ports]

proc eco_worst_slack {side corner} {
    set worst ""
    foreach mode $::eco_modes {
        set slack [scene_slack ${mode}_$corner $side]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    return $state
}

# LIMITS BEFORE THE ECO
read_eco_wires $scenes
unset_case_analysis $free_ports
set over [eco_over_limits func_slow $build/reports/eco_before.rpt]
set_case_analysis 0 $free_ports
puts "eco: before the ECO, [llength $over] pins over a limit less the margin, hold [eco_worst_slack min fast] ns, setup [eco_worst_slack max slow] ns"

set rerouted [dict create]

# ROUTING MARKERS
# Sign-off's check of the routes, on the DEF read afresh, finds a Metal1 spacing marker at the pin
# access of a few cells, where the router's own check finds none. Each listed cell moves the given
# distance along its row, onto free sites, and its nets are routed again.
if {[llength $marker_moves]} {
    set dbu [$block getDbUnitsPerMicron]
    global_route -start_incremental
    foreach {name shift} $marker_moves {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: no cell $name to move off a routing marker"
        }
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + round($shift * $dbu)}] $y
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set rerouted [$net getName] 1
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "eco: $name moved $shift um along its row off a routing marker"
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build/reports/eco_drc.rpt -verbose 1
    check_placement -verbose
    if {[count_lines $build/reports/eco_drc.rpt {\S}]} {
        error "eco: the router left markers in $build/reports/eco_drc.rpt after the marker moves"
    }
}

set start [cell_state]
set faults {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set placed [cell_state]

    # REPAIR
    # Load and slew are repaired in func with the free ports unheld. Hold is repaired only at the
    # ends that miss the margin, because plain repair pads every end that meets it narrowly too.
    global_route -start_incremental
    unset_case_analysis $free_ports
    repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
    set_case_analysis 0 $free_ports
    if {[eco_worst_slack min fast] < $eco_hold_margin} {
        repair_hold_misses $eco_hold_margin
    }

    # Setup is repaired here on the extracted wires with sign-off's scaling, which the routing
    # stage's own repair lacks, so a path that it left short is mended before the stage ends.
    if {[eco_worst_slack max slow] < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }

    # LEGALISE
    # Only new, resized and moved cells may move.
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name]} continue
        lassign [dict get $placed $name] master location
        if {[[$inst getMaster] getName] ne $master} {
            incr resized
        } elseif {[$inst getLocation] eq $location && [$inst getPlacementStatus] eq "PLACED"} {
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
    puts "eco: round $round, $added cells added, $resized resized, [dict size $touched] nets rerouted"
    if {![dict size $touched]} {
        global_route -end_incremental
    } else {
        dict for {name net} $touched {
            dict set rerouted $name 1
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental

        # DETAILED ROUTE
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -output_drc $build/reports/eco_drc.rpt -verbose 1
        set antennas [check_antennas -report_file $build/reports/eco_antennas.rpt]
        if {$antennas} {
            repair_antennas $antenna_cell -ratio_margin $antenna_margin
            detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
                -output_drc $build/reports/eco_drc.rpt -verbose 1
            set antennas [check_antennas -report_file $build/reports/eco_antennas.rpt]
        }
        set drc_lines [count_lines $build/reports/eco_drc.rpt {\S}]
        puts "eco: round $round, router report lines $drc_lines, antenna nets $antennas"
        if {$drc_lines || $antennas} {
            error "eco: the router left markers in $build/reports/eco_drc.rpt or $antennas antenna nets"
        }
    }

    # CHECKS ON THE NEW WIRES
    read_eco_wires $scenes
    unset_case_analysis $free_ports
    set over [eco_over_limits func_slow $build/reports/eco_after.rpt]
    set_case_analysis 0 $free_ports
    set faults {}
    foreach item $over {
        lassign $item pin net kind value limit
        lappend faults "$net ($pin $kind $value, limit $limit)"
    }
    foreach mode $eco_modes {
        set hold [scene_slack ${mode}_fast min]
        set setup [scene_slack ${mode}_slow max]
        puts "eco: round $round, $mode hold $hold ns (fast), setup $setup ns (slow)"
        if {$hold < $eco_hold_margin} {
            lappend faults "hold $hold ns in $mode at the fast corner"
        }
        if {$setup < 0} {
            lappend faults "setup $setup ns in $mode at the slow corner"
        }
    }
    puts "eco: round $round, [llength $over] pins over a limit less the margin"
    if {![llength $faults] || ![dict size $touched]} break
}

if {[llength $faults]} {
    error "eco: still failing after [expr {min($round, $eco_rounds)}] rounds:\n  [join $faults "\n  "]"
}
check_macros $keepout
check_supplies

# SUMMARY
set total_added [expr {[llength [$block getInsts]] - [dict size $start]}]
set total_resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [[$inst getMaster] getName] ne [lindex [dict get $start $name] 0]} {
        incr total_resized
    }
}
set out [open $build/reports/eco_summary.rpt w]
puts $out "rounds [expr {min($round, $eco_rounds)}]"
puts $out "cells added $total_added, resized $total_resized, nets rerouted [dict size $rerouted]"
foreach mode $eco_modes {
    puts $out "$mode setup [scene_slack ${mode}_slow max] ns (slow), hold [scene_slack ${mode}_fast min] ns (fast)"
}
close $out
report_design_area >> $build/reports/eco_summary.rpt
puts "eco: $total_added cells added, $total_resized resized, [dict size $rerouted] nets rerouted"

save_stage eco
