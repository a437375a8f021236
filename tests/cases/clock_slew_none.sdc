# Clocks without a clock-path transition limit
create_clock -name pclk -period 6.667 [get_ports pclk]
create_clock -name rclk -period 40.0 [get_ports rclk]
set_propagated_clock [all_clocks]
