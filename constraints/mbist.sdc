source constraints/grades.sdc
set pclk_period $grade_period
source constraints/clocks.sdc

# MODE
# Memory BIST runs with the scan enable low, as in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Memory BIST keeps the reset synchronizers in the reset paths.
set_case_analysis 0 [get_ports test_mode]
# With the scan enable low no flop loads a scan input, so the scan inputs are held at 0 and their
# paths, which are timed in shift, drop out of this mode.
set_case_analysis 0 [get_ports scan_in*]
# The BIST memory-select register drives A_BIST_EN of every macro. Holding it at 1 times the
# macros through their BIST address, data and enable pins, which only a BIST run uses.
set_case_analysis 1 [get_pins u_memory_side?u_mbist?bist_select*/Q]

source constraints/interfaces.sdc
source constraints/crossings.sdc
