source constraints/grades.sdc
set pclk_period 40.0
source constraints/clocks.sdc

# MODE
# Scan shift holds the scan enable high, so every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so the reset ports reach the flops directly.
set_case_analysis 1 [get_ports test_mode]

source constraints/interfaces.sdc

# SCAN PORTS
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay {*}$pclk_edge -max 16.0 $scan_inputs
set_input_delay {*}$pclk_edge -min 0.0 $scan_inputs
set_output_delay {*}$pclk_edge -max 16.0 [get_ports scan_out*]
set_output_delay {*}$pclk_edge -min 0.0 [get_ports scan_out*]

source constraints/crossings.sdc
