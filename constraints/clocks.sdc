# CLOCKS
create_clock -name pclk -period $pclk_period [get_ports pclk]
create_clock -name rclk -period 40.0 [get_ports rclk]

set_clock_uncertainty -setup 0.225 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]
set_clock_uncertainty -setup 1.0 [get_clocks rclk]
set_clock_uncertainty -hold 0.05 [get_clocks rclk]

# CLOCK-PATH TRANSITION
# Limits per library corner, in ns. The typical one is the clock-pin bar of the sign-off, and the
# slow and fast ones carry it over by the largest ratio of the tree's slews between corners. The
# corner comes from SIGNOFF_CORNER or FLOW_CORNER (slow, typ, fast or a full corner name), and
# without either the slow limit applies, because the flow times at the slow corner.
set clock_slew_limits {
    slow 0.24
    typ 0.15
    fast 0.13
}
if {[info exists ::SIGNOFF_CORNER]} {
    set clock_slew_corner $::SIGNOFF_CORNER
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
    set clock_slew_corner $::env(SIGNOFF_CORNER)
} elseif {[info exists ::env(FLOW_CORNER)]} {
    set clock_slew_corner $::env(FLOW_CORNER)
} else {
    set clock_slew_corner slow
}
if {![regexp {^(slow|typ|fast)} $clock_slew_corner clock_slew_corner]} {
    error "unknown corner $clock_slew_corner: the clock-path limit is set for [dict keys $clock_slew_limits]"
}
# Register, clock-gate and SRAM clock pins need at most this transition, and the tree is held to it.
set_max_transition -clock_path [dict get $clock_slew_limits $clock_slew_corner] [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]
