source flow/common.tcl

set mode $::env(SPEED_MODE)
set corner $::env(SPEED_CORNER)
set layout $::env(SPEED_LAYOUT)
set spef $::env(SPEED_SPEF)
set list $::env(PATHS_LIST)
set out $::env(PATHS_OUT)
foreach input [list $layout $spef $list constraints/$mode.sdc] {
    if {![file readable $input]} {
        error "cannot read $input"
    }
}

# LAYOUT, PARASITICS AND CONSTRAINTS
# The same reads in the same order as scripts/speed_study.tcl, at the grade's own period
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $layout
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_spef $spef
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
read_spef $spef

# PATHS
# One line of the list per path: class, slack, start pin or port, end pin or port
set in [open $list]
set rows [split [string trim [read $in]] \n]
close $in
file delete $out
foreach row $rows {
    lassign [split $row \t] class slack start end
    set from [expr {[string match */* $start] ? [get_pins $start] : [get_ports $start]}]
    set to [expr {[string match */* $end] ? [get_pins $end] : [get_ports $end]}]
    set report [open $out a]
    puts $report "CLASS $class, listed slack $slack ns"
    close $report
    report_checks -path_delay max -from $from -to $to -format full_clock_expanded -fields {cap slew fanout} \
        -digits 4 >> $out
}
puts "class_paths: [llength $rows] paths of $mode at $corner in $out"
