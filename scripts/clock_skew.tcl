source flow/common.tcl

set corner $::env(CHECK_CORNER)
set layout $::env(CHECK_DEF)
set limit $::env(CHECK_LIMIT_NS)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

proc fail {text} {
    puts "FAIL clock_skew $::corner: $text"
    exit 1
}

# CORNER VIEWS
if {[catch {corner_libs $corner} views]} {
    fail $views
}
foreach path [concat [list $layout] $spef] {
    if {![file isfile $path]} {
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
set ::clock_tree_built 1
read_sdc constraints/func.sdc

if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    set_wire_values
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# SINKS
# Every edge-triggered register on pclk, and every macro clock pin that pclk reaches.
set sinks {}
foreach pin [all_registers -rise_clock pclk -clock_pins -edge_triggered] {
    dict set sinks [get_full_name $pin] $pin
}
set macro_sinks 0
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        if {[get_property $pin is_register_clock] && "pclk" in $clocks} {
            dict set sinks [get_full_name $pin] $pin
            incr macro_sinks
        }
    }
}
set sinks [dict values $sinks]
if {[llength $sinks] == 0 || $macro_sinks == 0} {
    fail "found [llength $sinks] pclk sinks, $macro_sinks on macros"
}

# ARRIVALS
set earliest 1e9
set latest -1e9
set unreached {}
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unreached [get_full_name $pin]
        continue
    }
    if {$arrival < $earliest} {
        set earliest $arrival
        set first [get_full_name $pin]
    }
    if {$arrival > $latest} {
        set latest $arrival
        set last [get_full_name $pin]
    }
}
if {[llength $unreached]} {
    fail "no pclk arrival at [llength $unreached] sinks, such as [lrange $unreached 0 2]"
}

# Judged to the picosecond, as printed
set skew [expr {round(($latest - $earliest) * 1000) / 1000.0}]
set verdict [expr {$skew <= $limit ? "PASS" : "FAIL"}]
puts [format "%s clock_skew %s: pclk skew %.3f ns (limit %.3g) over %d sinks, %d of them SRAM clock pins, in %s" \
    $verdict $corner $skew $limit [llength $sinks] $macro_sinks $layout]
puts [format "  earliest %.3f ns at %s" $earliest $first]
puts [format "  latest   %.3f ns at %s" $latest $last]
puts "  parasitics: $parasitics"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
