# The 150 MHz speed grade: pclk at 6.667 ns in func and mbist, the crossing bound at one such period,
# and every other bar, budget and goal as in the 133 MHz grade.
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000 placed cells

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times virus power; a static drop scales with current

[timing]
max_delay_ns = 6.667               # crossings and reset releases: one pclk period

# CLOCKS
[[timing.clock]]
name = ["pclk"]
modes = ["func", "mbist"]
period_ns = 6.667                  # 150 MHz
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["rclk"]
modes = ["func", "mbist", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# PORTS
[[timing.port]]
name = ["sensor*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["out_*"]
modes = ["func", "mbist", "shift"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
modes = ["func", "mbist", "shift"]
driver = "sg13g2_buf_4"
load_ff = 30.0

# POWER VIRUS
[power]
mode = "func"
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_max_line_cycles"
max = 2080

[[goal]]
figure = "bench_max_output_cycles"
max = 2048

[[goal]]
figure = "bench_max_latency_cycles"
max = 2072

# OUTLINE AT RTL FREEZE
# 2,132.16 x 1,421.28 um from 54% starting utilization at 1.5:1
[[goal]]
figure = "die_area_um2"
max = 3030400
