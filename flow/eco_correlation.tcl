source flow/common.tcl
source flow/eco_views.tcl

set layout $::env(FLOW_LAYOUT)
set signoff $::env(FLOW_SIGNOFF)
set report $build/reports/eco_correlation.rpt
set eco_spef $build/reports/eco_correlation.spef

# The stage as it was before the cut resistance was restored, for comparison
if {[info exists ::env(FLOW_PLATFORM_CUTS)]} {
    proc restore_cut_resistance {} {}
}

# One func scene per corner and parasitics set, so both sets are timed in the same session
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $layout
set ::clock_tree_built 1
set_mode func
read_constraints constraints/func.sdc
foreach source {eco signoff} {
    define_scene ${source}_slow -mode func -liberty $slow_libs
    define_scene ${source}_fast -mode func -liberty $fast_libs
}
set_wire_values
read_eco_wires {eco_slow slow eco_fast fast}
read_spef -corner signoff_slow $signoff/parasitics/slow_1p08V_125C.spef
read_spef -corner signoff_fast $signoff/parasitics/fast_1p32V_m40C.spef

# TIMING
set timing {}
foreach source {eco signoff} {
    lappend timing [format "%-8s setup %8.4f ns (slow), hold %8.4f ns (fast)" $source \
        [scene_slack ${source}_slow max] [scene_slack ${source}_fast min]]
}
unset_case_analysis [get_ports $eco_free_ports]

proc percentile {sorted share} {
    lindex $sorted [expr {int(round(($share / 100.0) * ([llength $sorted] - 1)))}]
}

# RATIOS
# Sign-off's value over the stage's, per pin, for all pins and for those that either view puts
# over half or over 0.8 of the limit
foreach row [limit_rows eco_slow] {
    lassign $row kind pin value limit
    dict set stage $kind $pin $value
}
set out [open $report w]
puts $out "layout $layout, sign-off parasitics $signoff/parasitics"
puts $out [format "%-12s %-6s %7s %7s %7s %7s %7s %7s  %s" kind share pins median p1 p99 least most "pin at most"]
foreach floor {0 0.5 0.8} {
    set ratios [dict create]
    foreach row [limit_rows signoff_slow] {
        lassign $row kind pin value limit
        if {$kind eq "fanout" || ![dict exists $stage $kind $pin]} continue
        set own [dict get $stage $kind $pin]
        if {$own <= 0 || max($own, $value) < $floor * $limit} continue
        dict lappend ratios $kind [list [expr {$value / $own}] $pin]
    }
    dict for {kind pairs} $ratios {
        set sorted [lsort -real -index 0 $pairs]
        set values [lmap pair $sorted { lindex $pair 0 }]
        puts $out [format "%-12s %-6s %7d %7.4f %7.4f %7.4f %7.4f %7.4f  %s" $kind $floor [llength $values] \
            [percentile $values 50] [percentile $values 1] [percentile $values 99] \
            [lindex $values 0] [lindex $values end] [lindex $sorted end 1]]
    }
}
puts $out [join $timing \n]
close $out
