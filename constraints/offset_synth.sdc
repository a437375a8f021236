source constraints/func.sdc

# SENSOR INPUTS
# Synthesis only. Before the clock tree exists, synthesis times the sensor inputs against an
# estimated clock latency of about 0.9 ns, which sign-off takes away by timing port delays against
# the mean clock arrival, and it then builds the offset subtractor as a slow ripple chain. The
# larger input delay here makes it build the subtractor for the time that is really left. Layout
# and sign-off keep the 3.0 ns of the interface.
set_input_delay {*}$pclk_edge -max 5.5 [get_ports sensor_pixel*]
