# Clock path of a sink, from the sink back to the clock port
proc clock_path_insts {iterm} {
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getBTermCount] == 0} {
        set driver "NULL"
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend path $inst
        set next [$inst findITerm A]
        if {$next eq "NULL"} {
            set next [$inst findITerm CLK]
        }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return $path
}

# Late arrival of each pclk sink, grouped by band, with SRAM clock pins apart
proc pclk_groups {} {
    set block [ord::get_db_block]
    set pins {}
    foreach pin [all_registers -rise_clock pclk -clock_pins -edge_triggered] {
        dict set pins [get_full_name $pin] $pin
    }
    foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
        foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} {
                dict set pins [get_full_name $pin] $pin
            }
        }
    }
    set groups {}
    dict for {name pin} $pins {
        set iterm [$block findITerm $name]
        set region ""
        foreach inst [clock_path_insts $iterm] {
            regexp {^pclk_region_buffer_(\S+)$} [$inst getName] - region
        }
        if {$region eq ""} continue
        set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "sram" : "register"}]
        dict lappend groups $region [list $kind [get_property $pin arrival_max_rise] $iterm]
    }
    return $groups
}

# The band buffer is dont_touch, so a buffer goes in front of the loads of its net instead
proc net_loads {net} {
    lmap term [$net getITerms] { if {[$term isOutputSignal]} continue; timer_pin $term }
}

proc timer_pin {iterm} {
    get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc mean {values} {
    expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$values]] / [llength $values]}
}

proc balance_buffer {cell args} {
    set inst [insert_buffer -buffer_cell $cell -buffer_name clock_balance -net_name clock_balance {*}$args]
    [ord::get_db_block] findInst [get_full_name $inst]
}

# TRIAL ROUTE
# Timed with the estimates that the kit's extraction rules foretell. On the platform's wire values
# the band behind the line store channel read up to 0.29 ns earlier than sign-off's extraction.
estimate_from_rules $clock_balance_rules
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach clock {pclk rclk} {
    trunk_routing [lmap net [[ord::get_db_block] getNets] {
        if {![string match ${clock}_trunk_* [$net getName]]} continue
        $net getName
    }]
}
global_route
estimate_parasitics -global_routing

# CLOCK-PATH TRANSITION
# The builder keeps its leaf aim on placement estimates. Routed, the upper nets of the channel band
# detour and came out at 0.25 ns at the slow corner, over the limit that the constraints set and that
# no later repair touches on a clock net. A tree buffer whose net is over the share of the limit on
# the trial route is taken one size up, so the balance below sees the final sizes.
set clock_slew_limit [dict get $::clock_slew_limits $::clock_slew_corner]
set clock_slew_aim [expr {$clock_slew_limit * $clock_slew_share}]
set sizes [concat $clock_buffers $clock_root_buffer]
set resized 0
for {set round 1} {$round <= [llength $sizes]} {incr round} {
    set changes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_* [$inst getName]] || [$inst isDoNotTouch]} continue
        set size [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$size < 0 || $size == [llength $sizes] - 1} continue
        set net [[$inst findITerm X] getNet]
        set worst 0.0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set worst [expr {max($worst, [get_property [timer_pin $term] slew_max])}]
        }
        if {$worst > $clock_slew_aim} {
            lappend changes [$inst getName] [lindex $sizes $size+1]
        }
    }
    if {![llength $changes]} break
    global_route -start_incremental
    foreach {name cell} $changes {
        replace_cell $name $cell
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    incr resized [expr {[llength $changes] / 2}]
}
puts [format "clock_balance: %d tree buffers one or more sizes up for %.3f ns of clock-path transition" \
    $resized $clock_slew_aim]

# LEAF SIZES
# The builder sizes leaves for its aim on placement estimates, and the larger ones switch every
# cycle for nothing: on a 2.1 trial 177 of 777 leaves were sg13g2_buf_8 and drew 1.7 mW of the
# clock's 8.5 mW at 133 MHz. A pclk leaf, gated or not, goes one size down where its registers then
# keep within the leaf slew on the trial route and arrive no later than the latest pclk sink less
# the step, so the spread does not grow. Without the arrival bound the spread rose to 0.46 ns.
set smaller {}
foreach cell [lrange $sizes 1 end] previous [lrange $sizes 0 end-1] {
    dict set smaller $cell $previous
}
set pclk_sinks [concat {*}[dict values [pclk_groups]]]
set latest [tcl::mathfunc::max {*}[lmap sink $pclk_sinks { lindex $sink 1 }]]
set pclk_insts {}
foreach sink $pclk_sinks {
    dict set pclk_insts [[[lindex $sink 2] getInst] getName] 1
}
set changes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]] || [$inst isDoNotTouch]} continue
    set leaf_sinks [lmap term [[[$inst findITerm X] getNet] getITerms] {
        if {[$term isOutputSignal]} continue
        [$term getInst] getName
    }]
    if {![dict exists $pclk_insts [lindex $leaf_sinks 0]]} continue
    set cell [[$inst getMaster] getName]
    if {![dict exists $smaller $cell]} continue
    lappend changes [$inst getName] $cell
    replace_cell [$inst getName] [dict get $smaller $cell]
}
estimate_parasitics -global_routing
set downsized 0
set kept {}
foreach {name cell} $changes {
    set inst [[ord::get_db_block] findInst $name]
    set worst 0.0
    set arrival 0.0
    foreach term [[[$inst findITerm X] getNet] getITerms] {
        if {[$term isOutputSignal]} continue
        set pin [timer_pin $term]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
    }
    if {$worst > $clock_leaf_slew || $arrival > $latest - $clock_leaf_step} {
        replace_cell $name $cell
    } else {
        lappend kept $name $cell
    }
}
# Leaves put back load their parents again, so those kept are timed once more.
estimate_parasitics -global_routing
foreach {name cell} $kept {
    set inst [[ord::get_db_block] findInst $name]
    set arrival 0.0
    foreach term [[[$inst findITerm X] getNet] getITerms] {
        if {[$term isOutputSignal]} continue
        set arrival [expr {max($arrival, [get_property [timer_pin $term] arrival_max_rise])}]
    }
    if {$arrival > $latest - $clock_balance_pin_step} {
        replace_cell $name $cell
    } else {
        incr downsized
    }
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "clock_balance: %d of %d pclk leaf buffers one size down, within %.3f ns of leaf slew and %.3f ns of arrival" \
    $downsized [expr {[llength $changes] / 2}] $clock_leaf_slew [expr {$latest - $clock_leaf_step}]]

# BALANCE ROUNDS
# Bands first, then SRAM pins. An SRAM pin is raised only to the earliest register, because its
# read data is timed from that edge and the DOUT paths have the least slack in the block.
set balance_buffers {}
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    set groups [pclk_groups]
    set means {}
    set registers {}
    dict for {region sinks} $groups {
        set arrivals [lmap sink $sinks { if {[lindex $sink 0] ne "register"} continue; lindex $sink 1 }]
        dict set means $region [mean $arrivals]
        lappend registers {*}$arrivals
    }
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set floor [tcl::mathfunc::min {*}$registers]
    set sorted [lsort -real -index 1 [concat {*}[dict values $groups]]]
    puts [format "clock_balance: round %d, pclk arrivals %.3f to %.3f ns, band means %s" $round \
        [lindex $sorted 0 1] [lindex $sorted end 1] [join [lmap {region value} $means { format "%s %.3f" $region $value }] {, }]]

    global_route -start_incremental
    set bands 0
    dict for {region sinks} $groups {
        if {$target - [dict get $means $region] > $clock_balance_step} {
            lappend balance_buffers [balance_buffer $clock_balance_band_buffer \
                -load_pins [net_loads [[ord::get_db_block] findNet pclk_region_$region]]]
            incr bands
        }
    }
    set pins 0
    if {$bands == 0} {
        foreach sink $sorted {
            lassign $sink kind arrival iterm
            if {$kind eq "sram" && $floor - $arrival > $clock_balance_pin_step} {
                lappend balance_buffers [balance_buffer $clock_balance_pin_buffer -load_pins [list [timer_pin $iterm]]]
                incr pins
            }
        }
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts "clock_balance: round $round, $bands band buffers, $pins SRAM pin buffers"
    if {$bands + $pins == 0} break
}
foreach buffer $balance_buffers {
    $buffer setDoNotTouch 1
}

# SPREAD
# The balance is judged by the spread over every pclk sink, SRAM clock pins included, on the trial
# route. Taking tree buffers on the latest paths one size up widened it in trials, because the
# latest band shares its upper tree with the earliest sinks, so the stage stops instead.
set sinks [lsort -real -index 1 [concat {*}[dict values [pclk_groups]]]]
set spread [expr {[lindex $sinks end 1] - [lindex $sinks 0 1]}]
puts [format "clock_balance: pclk arrivals %.3f to %.3f ns, spread %.3f ns (at most %.3f)" \
    [lindex $sinks 0 1] [lindex $sinks end 1] $spread $clock_balance_spread]
if {$spread > $clock_balance_spread} {
    set last [lindex $sinks end 2]
    error [format "clock_balance: pclk spread %.3f ns over %.3f ns, latest at %s/%s" $spread $clock_balance_spread \
        [[$last getInst] getName] [[$last getMTerm] getName]]
}
report_clock_skew -digits 3 > $build/reports/cts_balance_skew.rpt
set_wire_values
