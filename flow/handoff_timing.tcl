source flow/common.tcl

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set spef_dir $::env(HANDOFF_SPEF_DIR)

# CORNER LIBRARIES
# Only this corner is loaded, because with several the model takes the slow clock-to-output at
# every corner.
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $build/final.odb

# PARASITICS
# The extraction is written out with its couplings and read back, so the model and the SPEF
# of the hand-off hold the same parasitics. The rules are nominal, so the capacitance unit of the
# slow and fast copies is scaled for maximum and minimum RC as sign-off scales its own SPEF.
set spef $spef_dir/$corner.spef
set handoff_spef $out/spef/stw_$corner.spef
if {$spef_dir ne "" && [file exists $spef] && [file size $spef] > 0} {
    file copy -force $spef $handoff_spef
    puts "handoff: $corner parasitics from $spef"
} else {
    set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    extract_parasitics -ext_model_file $rules
    write_spef $handoff_spef
    switch -glob $corner {
        slow_* { set scale $eco_slow_cap_scale }
        fast_* { set scale $eco_fast_cap_scale }
        default { set scale 1 }
    }
    scale_spef_capacitance $handoff_spef $scale
    puts "handoff: $corner parasitics extracted with $rules, capacitance times $scale"
}
read_spef $handoff_spef

# CONSTRAINTS
# The model is timed with func.sdc and the files it sources, written out as one file without
# set_driving_cell. A driver on the clock port would go into every arc, and the top puts its own
# driver in front of each input. The parasitics are read first, so the port budgets count from
# the clock arrivals of this corner.
proc without_drivers {path} {
    set in [open $path]
    set kept {}
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*source\s+(constraints/\S+)} $line -> sourced]} {
            append kept "# $line\n" [without_drivers $sourced]
        } elseif {![regexp {^\s*set_driving_cell\M} $line]} {
            append kept $line \n
        }
    }
    close $in
    return $kept
}

# One file per speed grade, with the grade written in so that it reads without SPEED_GRADE in the
# environment. The model itself is timed with the grade of this session.
set model_grade $::env(SPEED_GRADE)
set grades [expr {[info exists ::env(HANDOFF_GRADES)] ? $::env(HANDOFF_GRADES) : $model_grade}]
if {$model_grade ni $grades} {
    error "the model's grade $model_grade is not among the written grades $grades"
}
foreach grade $grades {
    set written [open $out/lib/stw_func_model_$grade.sdc w]
    puts $written "# The speed grade is written in, so that the file reads without SPEED_GRADE in the environment."
    puts $written "set ::SPEED_GRADE $grade"
    puts -nonewline $written [without_drivers constraints/func.sdc]
    close $written
}
set ::clock_tree_built 1
read_constraints $out/lib/stw_func_model_$model_grade.sdc

source flow/annotation.tcl
set unannotated [lindex [annotation_gaps] 0]
if {[llength $unannotated]} {
    error "$corner: parasitics do not cover the final database: [llength $unannotated] unannotated drivers, first [lindex $unannotated 0]"
}

# MODEL
write_timing_model -library_name stw_$corner -cell_name stw $out/lib/stw_$corner.lib
