source flow/common.tcl

set corner $::env(CHECK_CORNER)
set layout $::env(CHECK_DEF)
set spef $::env(CHECK_SPEF)
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$mode.sdc"}]

proc fail {text} {
    puts "FAIL clock_slew $::corner: $text"
    exit 1
}

# CORNER VIEWS
if {[catch {corner_libs $corner} views]} {
    fail $views
}
foreach path [list $layout $spef $sdc] {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "cannot read $path"
    }
}

# LAYOUT
foreach lib $views {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $layout
read_spef $spef

# CONSTRAINTS
# Every clock-path transition limit is taken down as the constraints set it at this corner, so
# the figure judged is the constraint's and not a copy of it.
set ::env(FLOW_CORNER) $corner
unset -nocomplain ::env(SIGNOFF_CORNER) ::SIGNOFF_CORNER
set limits {}
rename set_max_transition constrained_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value [lsearch -inline -regexp $args {^[0-9.]+$}]
        set objects [lindex $args end]
        if {$value eq "" || [catch {lmap clock $objects { get_name $clock }} names]} {
            error "cannot read the limit or the clocks of set_max_transition $args"
        }
        foreach name $names {
            if {![dict exists $::limits $name] || $value < [dict get $::limits $name]} {
                dict set ::limits $name $value
            }
        }
    }
    constrained_set_max_transition {*}$args
}
set ::clock_tree_built 1
set failed [catch {read_constraints $sdc} message]
rename set_max_transition {}
rename constrained_set_max_transition set_max_transition
if {$failed} {
    fail $message
}
read_spef $spef

source flow/annotation.tcl
if {[catch {annotation_gaps} gaps]} {
    fail $gaps
}
lassign $gaps unannotated open_outputs
if {[llength $unannotated]} {
    fail "$spef does not cover $layout: [llength $unannotated] unannotated drivers, first [lindex $unannotated 0]"
}
set clocks [lmap clock [all_clocks] { get_name $clock }]
foreach clock $clocks {
    if {![dict exists $limits $clock]} {
        fail "$sdc sets no clock-path transition limit on $clock"
    }
}

# CLOCK PINS
# The Liberty clock pins of registers, clock gates and SRAMs, and every other pin of the clock
# network (ports, tree buffers and inverters, gate outputs), which the constraint covers too.
set classes {registers gates memories tree}
foreach class $classes {
    dict set pins $class {}
}
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set registers [get_full_name $pin] 1
}
set unknown {}
foreach pin [concat [get_ports *] [get_pins -hierarchical *]] {
    set name [get_full_name $pin]
    if {[get_property $pin is_clock]} {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match RM_IHPSG13_* $master]} {
            dict set pins memories $name $pin
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            dict set pins gates $name $pin
        } elseif {[dict exists $registers $name]} {
            dict set pins registers $name $pin
        } else {
            lappend unknown "$name ($master)"
        }
    } elseif {[llength [get_property $pin clocks]]} {
        dict set pins tree $name $pin
    }
}
if {[llength $unknown]} {
    fail "[llength $unknown] clock pins of no known class, such as [lrange $unknown 0 2]"
}
foreach class $classes {
    if {[dict size [dict get $pins $class]] == 0} {
        fail "no $class clock pins found in $layout"
    }
}

# WORST TRANSITION PER CLASS
# Rise and fall, late values; a pin that no clock reaches, or without a slew, fails the check.
set verdict PASS
set lines {}
foreach class $classes {
    set worst -1
    set over 0
    set unreached {}
    dict for {name pin} [dict get $pins $class] {
        set reached [lmap clock [get_property $pin clocks] { get_name $clock }]
        if {![llength $reached]} {
            lappend unreached $name
            continue
        }
        set limit [tcl::mathfunc::min {*}[lmap clock $reached { dict get $limits $clock }]]
        set slew -1
        foreach edge {rise fall} {
            set value [get_property $pin slew_max_$edge]
            if {![string is double -strict $value] || abs($value) > 1e6} {
                lappend unreached $name
                set slew -1
                break
            }
            set slew [expr {max($slew, $value)}]
        }
        if {$slew < 0} continue
        # Judged to the picosecond, as printed
        if {round($slew * 1000) > round($limit * 1000)} {
            incr over
        }
        if {$slew > $worst} {
            lassign [list $slew $name $limit [join $reached ,]] worst worst_pin worst_limit worst_clocks
        }
    }
    if {[llength $unreached]} {
        fail "no clock or slew at [llength $unreached] $class pins, such as [lrange [lsort -unique $unreached] 0 2]"
    }
    if {$over} {
        set verdict FAIL
    }
    lappend lines [format "  %-9s %.3f ns (limit %.3f) at %s (%s), %d of %d pins over" \
        $class $worst $worst_limit $worst_pin $worst_clocks $over [dict size [dict get $pins $class]]]
}

set counts [join [lmap class $classes { format "%d %s" [dict size [dict get $pins $class]] $class }] ", "]
set limit_text [join [lmap clock $clocks { format "%s %.3f" $clock [dict get $limits $clock] }] ", "]
puts "$verdict clock_slew $corner: clock-path transition against the $mode limits ($limit_text ns) over $counts pins, in $layout"
puts [join $lines \n]
puts "  parasitics: $spef, $open_outputs output pins without a net left out"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
