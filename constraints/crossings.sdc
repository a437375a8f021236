# RING HANDSHAKE
# The request, acknowledge and pclk-reset levels enter two-flop synchronizers in the other domain.
# Bound each to one pclk period of the speed grade, also in shift, and drop hold, which has no
# meaning between asynchronous clocks.
set sync_inputs [get_pins u_sync_*metastable*/D]
set_max_delay $grade_period -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# The request word (command, address, data) changes only while the handshake is idle and is read
# in pclk after the synchronized request. Bound it to one pclk period and drop hold, as above.
set request_word [get_cells {u_ring?request_write* u_ring?request_address* u_ring?request_data*}]
set_max_delay $grade_period -ignore_clock_latency -from $request_word -to [get_clocks pclk]
set_false_path -hold -from $request_word -to [get_clocks pclk]

# The response word (status, data) is written before the acknowledge rises and held until the next
# request, and rclk reads it after the synchronized acknowledge. Bound and drop hold as above.
set response_word [get_cells {u_regs?response_status* u_regs?word_data*}]
set_max_delay $grade_period -ignore_clock_latency -from $response_word -to [get_clocks rclk]
set_false_path -hold -from $response_word -to [get_clocks rclk]
