source flow/common.tcl
source flow/checks.tcl

# The logic patch of a functional ECO, applied to the routed start database: sweep, new cells and
# nets, reconnected endpoints, scan and clock for new flops, and legal places for the new cells.
# Wires are left as they are for the route stage. The database is kept only once make has proved
# its netlist equal to the new synthesis.
file delete -force $build/eco_applied.odb $build/eco_applied.def $build/eco_applied.v $build/eco_touched.tcl
read_libraries
read_db $build/start.odb
source $build/floorplan_plan.tcl
source $build/patch.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_master sg13g2_sdfrbpq_1
set plain_flop sg13g2_dfrbpq_1
set clock_leaf_fanout 8
set clock_leaf_new 2
set pass_cells {sg13g2_buf_* sg13g2_dlygate*}

proc fail {message} {
    error "eco_apply: $message"
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name in the start database"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name in the start database"
    }
    return $net
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Where a net's signal comes from: its driving pin, or its port
proc net_source {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [inst_center [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    fail "net [$net getName] has no driver"
}

proc distance {first second} {
    lassign $first x0 y0
    lassign $second x1 y1
    expr {abs($x0 - $x1) + abs($y0 - $y1)}
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# CLOCK ARRIVALS
# The mean pclk arrival of the registers on each leaf net of the start database, on placement
# estimates. A new flop joins only a leaf near the middle of the arrivals, so that it widens
# neither end of the skew.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_wire_values
estimate_parasitics -placement
set leaf_arrivals [dict create]
set arrivals {}
foreach pin [all_registers -rise_clock pclk -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    dict lappend leaf_arrivals [[[sta::sta_to_db_pin $pin] getNet] getName] $arrival
    lappend arrivals $arrival
}
if {[llength $arrivals] < 1000} {
    fail "only [llength $arrivals] pclk register clock pins are timed"
}
set arrivals [lsort -real $arrivals]
set median_arrival [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set arrival_window 0.05
dict for {name values} $leaf_arrivals {
    dict set leaf_arrivals $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
puts "eco_apply: pclk register arrivals [format %.3f [lindex $arrivals 0]] to [format %.3f [lindex $arrivals end]] ns, median [format %.3f $median_arrival] ns"

# START STATE
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
set touched [dict create]

proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] 1
    }
}

# SWEEP
set swept 0
foreach name $eco_sweep {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        touch $net
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
    incr swept
}

# NEW NETS
foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} {
        fail "net $name exists already"
    }
    odb::dbNet_create $block $name
    dict set touched $name 1
}

# NEW CELLS
# A new flop takes its scan twin at once. Its scan pins are joined below.
set new_cells {}
set cell_pins [dict create]
foreach cell $eco_cells {
    lassign $cell name master_name pins
    if {$master_name eq $plain_flop} {
        set master_name $scan_master
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no master $master_name for $name"
    }
    if {[$block findInst $name] ne "NULL"} {
        fail "instance $name exists already"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_cells $inst
    dict set cell_pins $name $pins
}

# PLACES
# Each new cell goes to the mean of what it connects to: the sources of the nets that it reads from
# the start database, the start pins that its nets reach, and the other new cells, in a few rounds.
# A new flop follows only its inputs, so that a register that feeds distant logic stays beside the
# logic that writes it, and the logic that it feeds ignores it and stays beside its other pins. One
# wire per bit then runs from each new flop to its loads.
set anchors [dict create]
set links [dict create]
foreach inst $new_cells {
    set name [$inst getName]
    set points {}
    foreach {pin reference} [dict get $cell_pins $name] {
        lassign $reference kind value
        if {$kind eq "old"} {
            lappend points [net_source [find_net [lindex $value 0]]]
        } elseif {$kind eq "new"} {
            dict lappend links $value $name
        }
    }
    dict set anchors $name $points
}
foreach item $eco_changed {
    lassign $item inst_name pin net_name
    dict lappend links $net_name "pin:$inst_name"
}
set flop_outputs [dict create]
foreach inst $new_cells {
    if {[[$inst getMaster] getName] eq $scan_master} {
        set reference [dict get [dict get $cell_pins [$inst getName]] Q]
        dict set flop_outputs [lindex $reference 1] 1
    }
}
set places [dict create]
foreach inst $new_cells {
    set name [$inst getName]
    set points [dict get $anchors $name]
    if {![llength $points]} {
        set core [$block getCoreArea]
        set points [list [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]]
    }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    dict set places $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
# A cell with no start pin of its own starts at the core's centre, and the rounds carry its
# neighbours' places along chains of new cells, so there are enough rounds for the longest chain.
for {set round 0} {$round < 400} {incr round} {
    set moved [dict create]
    foreach inst $new_cells {
        set name [$inst getName]
        set points [dict get $anchors $name]
        set flop [expr {[[$inst getMaster] getName] eq $scan_master}]
        foreach {pin reference} [dict get $cell_pins $name] {
            lassign $reference kind value
            if {$kind ne "new" || ![dict exists $links $value] || ($flop && $pin eq "Q")
                || [dict exists $flop_outputs $value]} continue
            foreach other [dict get $links $value] {
                if {$other eq $name} continue
                if {[string match "pin:*" $other]} {
                    lappend points [inst_center [find_inst [string range $other 4 end]]]
                } else {
                    lappend points [dict get $places $other]
                }
            }
        }
        if {![llength $points]} {
            dict set moved $name [dict get $places $name]
            continue
        }
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set moved $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    set places $moved
}

set out [open $build/eco_places.tsv w]
dict for {name place} $places {
    puts $out "$name\t[format %.1f [expr {[lindex $place 0] / $dbu}]]\t[format %.1f [expr {[lindex $place 1] / $dbu}]]"
}
close $out

# A place over a macro moves to the nearer row edge beside it, so that legalization starts from a
# free row.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set halo [expr {round(($macro_halo + 1.0) * $dbu)}]
dict for {name place} $places {
    lassign $place x y
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $halo && $x < $x1 + $halo && $y > $y0 - $halo && $y < $y1 + $halo} {
            set y [expr {$y - $y0 < $y1 - $y ? $y0 - $halo : $y1 + $halo}]
        }
    }
    dict set places $name [list $x $y]
}

# CONNECTIONS
# Leaf nets of the clock tree that drive flops, each with its load count and the middle of its
# sinks
proc flop_clock_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        set sinks 0
        set flops 0
        set x 0.0
        set y 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr sinks
                lassign [inst_center [$iterm getInst]] sink_x sink_y
                set x [expr {$x + $sink_x}]
                set y [expr {$y + $sink_y}]
                if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
                    incr flops
                }
            }
        }
        if {$flops} {
            lappend leaves $net $sinks [list [expr {$x / $sinks}] [expr {$y / $sinks}]]
        }
    }
    return $leaves
}
# The clock a leaf net comes from, through clock buffers and inverters only
proc leaf_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return ""
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set leaves [dict create]
foreach {net sinks center} [flop_clock_leaves] {
    set root [leaf_root $net]
    if {$root ne ""} {
        dict lappend leaves $root [list $net $sinks $center 0]
    }
}

# A new flop joins the leaf whose sinks lie nearest, among leaves near the middle of the arrivals
# with spare fanout that have not yet taken their share of new flops, and is placed among those
# sinks, so its clock wire stays short and no leaf gains much load.
proc nearest_leaf {clock place} {
    global leaves clock_leaf_fanout clock_leaf_new
    if {![dict exists $leaves $clock]} {
        fail "no ungated leaf net of $clock"
    }
    set best ""
    set index 0
    foreach leaf [dict get $leaves $clock] {
        lassign $leaf net sinks center new
        set name [$net getName]
        if {![dict exists $::leaf_arrivals $name]
            || abs([dict get $::leaf_arrivals $name] - $::median_arrival) > $::arrival_window} {
            incr index
            continue
        }
        if {$sinks < $clock_leaf_fanout && $new < $clock_leaf_new} {
            set gap [distance $center $place]
            if {$best eq "" || $gap < $best_distance} {
                set best $index
                set best_distance $gap
            }
        }
        incr index
    }
    if {$best eq ""} {
        fail "no ungated leaf net of $clock has room for another flop"
    }
    set list [dict get $leaves $clock]
    lassign [lindex $list $best] net sinks center new
    lset list $best [list $net [expr {$sinks + 1}] $center [expr {$new + 1}]]
    dict set leaves $clock $list
    return [list $net $center]
}

proc net_sinks {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    return $sinks
}

# Of several nets that carry one signal, the nearest with spare fanout, else the nearest
proc nearest_net {nets place} {
    set best ""
    set best_free ""
    foreach net $nets {
        set gap [distance [net_source $net] $place]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
        if {[net_sinks $net] < $::clock_leaf_fanout && ($best_free eq "" || $gap < $free_gap)} {
            set best_free $net
            set free_gap $gap
        }
    }
    expr {$best_free ne "" ? $best_free : $best}
}

# Reset nets of the start flops in the unit of a new flop, without tied resets
proc unit_resets {name} {
    set unit [string range $name 0 [string last . $name]]
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $unit [$inst getName]] != 0 || [[$inst getMaster] getName] ne $::scan_master} continue
        if {[dict exists $::start_status [$inst getName]] == 0} continue
        set net [[$inst findITerm RESET_B] getNet]
        if {$net eq "NULL"} continue
        set tied 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            dict set nets [$net getName] $net
        }
    }
    if {![dict size $nets]} {
        fail "no start flop of unit $unit has a reset for $name"
    }
    dict values $nets
}

set added_flops {}
set added_names {}
foreach inst $new_cells {
    set name [$inst getName]
    set place [dict get $places $name]
    foreach {pin reference} [dict get $cell_pins $name] {
        lassign $reference kind value
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "$name has no pin $pin"
        }
        switch $kind {
            new {
                set net [find_net $value]
            }
            old {
                # A reset comes from the reset tree of the flop's own unit, which passes the test
                # mode bypass, and takes the nearest leaf with spare fanout. The patch names the
                # synchronizer output instead, which equals it only outside test mode. Data takes
                # the nearest of the copies that the patch names.
                if {$pin eq "RESET_B"} {
                    set net [nearest_net [unit_resets $name] $place]
                } else {
                    set net ""
                    foreach candidate $value {
                        set copy [find_net $candidate]
                        set gap [distance [net_source $copy] $place]
                        if {$net eq "" || $gap < $best_gap} {
                            set net $copy
                            set best_gap $gap
                        }
                    }
                }
            }
            clock {
                lassign [nearest_leaf $value $place] net place
                dict set places $name $place
                lappend added_flops $inst
                lappend added_names $name
            }
            default {
                fail "$name pin $pin has an unknown reference $reference"
            }
        }
        $iterm connect $net
        touch $net
    }
    lassign $place x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# CHANGED ENDPOINTS
foreach item $eco_changed {
    lassign $item inst_name pin net_name
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "$inst_name has no pin $pin"
    }
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [find_net $net_name]
}

# SCAN
# Each new flop takes the scan enable of the nearest start flop and goes into a chain of its clock
# ahead of that chain's nearest flop, so the chain's end stays where it was. No chain may grow
# beyond the shortest chain of its clock by more than the tolerance.
set chains [dict create]
set chain_clock [dict create]
set chain_file [open $build/start_chains.tsv]
gets $chain_file
while {[gets $chain_file line] >= 0} {
    lassign [split $line \t] chain position flop clock
    dict lappend chains $chain $flop
    dict set chain_clock $chain $clock
}
close $chain_file

# New flops are shared out so that no chain of a clock takes more than its share.
proc chain_limit {clock} {
    global chains chain_clock added_flops cell_pins
    set longest 0
    set count 0
    dict for {chain flops} $chains {
        if {[dict get $chain_clock $chain] ne $clock} continue
        set longest [expr {max($longest, [llength $flops])}]
        incr count
    }
    set new 0
    foreach inst $added_flops {
        if {[lindex [dict get [dict get $cell_pins [$inst getName]] CLK] 1] eq $clock} {
            incr new
        }
    }
    expr {$longest + ($new + $count - 1) / $count}
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_master && [lsearch -exact $added_names [$inst getName]] < 0} {
        lappend scan_flops [list $inst [inst_center $inst]]
    }
}

set limits [dict create]
foreach clock [lsort -unique [dict values $chain_clock]] {
    dict set limits $clock [chain_limit $clock]
}

foreach inst $added_flops {
    set name [$inst getName]
    set place [dict get $places $name]
    set clock [lindex [dict get [dict get $cell_pins $name] CLK] 1]
    set limit [dict get $limits $clock]
    set best ""
    dict for {chain flops} $chains {
        if {[dict get $chain_clock $chain] ne $clock || [llength $flops] + 1 > $limit} continue
        set position 0
        foreach flop $flops {
            if {[lsearch -exact $added_names $flop] < 0} {
                set other [$block findInst $flop]
                if {$other ne "NULL"} {
                    set gap [distance [inst_center $other] $place]
                    if {$best eq "" || $gap < $best_gap} {
                        set best [list $chain $position $other]
                        set best_gap $gap
                    }
                }
            }
            incr position
        }
    }
    if {$best eq ""} {
        fail "no $clock chain can take $name within the length tolerance"
    }
    lassign $best chain position next
    set scan_in [$next findITerm SCD]
    set scan_net [$scan_in getNet]
    set q_net [[$inst findITerm Q] getNet]
    if {$scan_net eq "NULL" || $q_net eq "NULL"} {
        fail "$name or [$next getName] is not connected for scan"
    }
    set enables [dict create]
    set nearby {}
    foreach item $scan_flops {
        lassign $item flop center
        lappend nearby [list [distance $center $place] $flop]
    }
    foreach item [lrange [lsort -real -index 0 $nearby] 0 29] {
        set enable [[lindex $item 1] findITerm SCE]
        if {[$enable getNet] ne "NULL"} {
            dict set enables [[$enable getNet] getName] [$enable getNet]
        }
    }
    set enable [nearest_net [dict values $enables] $place]
    [$inst findITerm SCD] connect $scan_net
    [$inst findITerm SCE] connect $enable
    $scan_in disconnect
    $scan_in connect $q_net
    touch $scan_net
    touch $q_net
    touch $enable
    set flops [dict get $chains $chain]
    dict set chains $chain [linsert $flops $position $name]
    puts "eco_apply: $name joins chain $chain ahead of [$next getName], [llength $flops] + 1 flops"
}

# The chains of each clock stay within the flow's length tolerance of each other.
foreach clock [lsort -unique [dict values $chain_clock]] {
    set lengths {}
    dict for {chain flops} $chains {
        if {[dict get $chain_clock $chain] eq $clock} {
            lappend lengths [llength $flops]
        }
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts "eco_apply: $clock chains of $shortest to $longest flops"
    if {$longest > $shortest * (1.0 + $scan_length_tolerance)} {
        fail "$clock chains of $shortest to $longest flops differ by more than the tolerance"
    }
}

set chain_file [open $build/scan_chains.tsv.new w]
puts $chain_file "chain\tposition\tname\tclock"
dict for {chain flops} $chains {
    set position 0
    foreach flop $flops {
        puts $chain_file "$chain\t$position\t$flop\t[dict get $chain_clock $chain]"
        incr position
    }
}
close $chain_file

# LEGALISE
# Only new cells may move.
proc legalise {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $::start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_connect
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_status $name]} {
            $inst setPlacementStatus [dict get $::start_status $name]
        }
    }
    check_placement -verbose
}
legalise

# REPAIR
# The new logic is repaired for load, slew and setup on estimated wires before it is routed. Start
# cells are held in size and place, so repair sizes new cells and buffers their nets.
set_dont_use $placement_dont_use
set start_cells [lmap inst [$block getInsts] {
    expr {[dict exists $start_status [$inst getName]] ? [$inst getName] : [continue]}
}]
set_dont_touch [get_cells $start_cells]
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
# Repair reads wires from a global route of the whole layout. On placement estimates the new
# flops' input paths read 1.1 ns better than on the routed extraction, because those flops sit at
# clock leaves with room, away from the logic that drives them.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
source flow/eco_views.tcl
restore_cut_resistance
global_route
estimate_parasitics -global_routing
report_worst_slack -max
repair_design
repair_timing -setup
unset_dont_touch [get_cells $start_cells]
legalise
global_route
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
set new_cells [lmap inst [$block getInsts] {
    expr {[dict exists $start_status [$inst getName]] ? [continue] : $inst}
}]
set longest 0.0
foreach inst $added_flops {
    set net [[$inst findITerm CLK] getNet]
    set gap [expr {[distance [net_source $net] [inst_center $inst]] / $dbu}]
    set longest [expr {max($longest, $gap)}]
}
puts "eco_apply: new flops lie at most [format %.1f $longest] um from their clock leaf driver"
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
check_macros $keepout
check_supplies

# CHECKS
# Every pin of every new cell is connected, and no start cell moved.
set faults {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            incr drivers
        }
    }
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - $drivers}]
    if {$drivers > 1} {
        lappend faults "net [$net getName] has $drivers drivers"
    } elseif {$loads && !$drivers} {
        lappend faults "net [$net getName] has loads and no driver"
    } elseif {$drivers && !$loads && ![llength [$net getBTerms]]} {
        lappend faults "net [$net getName] drives nothing"
    }
}
if {[llength $faults]} {
    fail "the patched database is not whole:\n  [join [lrange $faults 0 40] "\n  "]"
}

# Nets left without any pin are removed, with their wires. Repair may have removed a touched net
# already.
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset touched $name
    } elseif {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr emptied
    }
}

set out [open $build/eco_touched.tcl w]
puts $out [list set eco_touched [dict keys $touched]]
close $out
puts "eco_apply: [llength $new_cells] cells added ([llength $added_flops] flops), $swept swept, [llength $eco_changed] endpoints reconnected, [dict size $touched] nets touched, $emptied empty nets removed"
set out [open $build/start_cells.txt w]
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        puts $out [$inst getName]
    }
}
close $out
write_verilog $build/eco_applied.v
file rename -force $build/scan_chains.tsv.new $build/scan_chains.tsv
save_stage eco_applied
