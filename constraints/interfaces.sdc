source /opt/signoff/sdc.tcl

# SENSOR CHANNELS
set pclk_edge [at_mean_arrival pclk]
set sensor_inputs [get_ports sensor_*]
set_input_delay {*}$pclk_edge -max 3.0 $sensor_inputs
set_input_delay {*}$pclk_edge -min 0.0 $sensor_inputs

# PIXEL OUTPUT
set pixel_outputs [get_ports out_*]
set_output_delay {*}$pclk_edge -max 3.75 $pixel_outputs
set_output_delay {*}$pclk_edge -min 0.0 $pixel_outputs

# REGISTER RING
set rclk_edge [at_mean_arrival rclk]
set ring_inputs [get_ports ring_in*]
set ring_outputs [get_ports ring_out*]
set_input_delay {*}$rclk_edge -max 16.0 $ring_inputs
set_input_delay {*}$rclk_edge -min 0.0 $ring_inputs
set_output_delay {*}$rclk_edge -max 16.0 $ring_outputs
set_output_delay {*}$rclk_edge -min 0.0 $ring_outputs

# RESETS
set_input_delay 0.0 -clock pclk [get_ports prst_n]
set_input_delay 0.0 -clock rclk [get_ports rrst_n]
# Both resets are asserted asynchronously and released through reset synchronizers, or straight to
# the flops in test mode. Bound the release path to one pclk period of the speed grade and drop
# hold, which the synchronizers make moot.
set reset_inputs [get_ports {prst_n rrst_n}]
set_max_delay $grade_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
