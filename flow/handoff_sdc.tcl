source flow/common.tcl
set mode $::env(HANDOFF_MODE)
set grade $::env(SPEED_GRADE)
read_libraries
read_db $build/final.odb

set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set written $::env(HANDOFF_DIR)/sdc/stw_${mode}_$grade.sdc
write_sdc $written

# CLOCK-PATH TRANSITION
# The written limit is only the one of this session's corner. It is replaced by the constraints'
# own lines, which pick the limit of the corner that reads the file.
set in [open constraints/clocks.sdc]
set source [split [read $in] \n]
close $in
set first [lsearch -exact $source "# CLOCK-PATH TRANSITION"]
set last [lsearch -regexp $source {^set_max_transition -clock_path }]
if {$first < 0 || $last < $first} {
    error "constraints/clocks.sdc has no CLOCK-PATH TRANSITION section ending in set_max_transition -clock_path"
}
set in [open $written]
set lines [split [read $in] \n]
close $in
set kept [lsearch -all -inline -not -regexp $lines {^set_max_transition -clock_path }]
if {[llength $kept] == [llength $lines]} {
    error "$written holds no clock-path transition limit"
}
set out [open $written w]
puts $out [string trimright [join $kept \n]]
puts $out ""
puts $out [join [lrange $source $first $last] \n]
close $out
