# SPEED GRADES
# The pclk period of func and mbist in each speed grade, in ns. The crossings and reset releases
# are bounded to one such period in every mode, shift included. The grade comes from SPEED_GRADE,
# a variable of the sign-off mode or of the environment, and there is no default.
set grade_periods {
    133 7.5
    150 6.667
}

if {[info exists ::SPEED_GRADE]} {
    set speed_grade $::SPEED_GRADE
} elseif {[info exists ::env(SPEED_GRADE)]} {
    set speed_grade $::env(SPEED_GRADE)
} else {
    error "no speed grade: set SPEED_GRADE to one of [dict keys $grade_periods]"
}
if {![dict exists $grade_periods $speed_grade]} {
    error "unknown speed grade $speed_grade: SPEED_GRADE must be one of [dict keys $grade_periods]"
}
set grade_period [dict get $grade_periods $speed_grade]
