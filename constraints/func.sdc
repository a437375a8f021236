source constraints/grades.sdc
set pclk_period $grade_period
source constraints/clocks.sdc

# MODE
# Functional mode holds the scan enable low, which also forces the scan outputs low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronizers in the reset paths.
set_case_analysis 0 [get_ports test_mode]
# With the scan enable low no flop loads a scan input, so the scan inputs are held at 0 and their
# paths, which are timed in shift, drop out of this mode.
set_case_analysis 0 [get_ports scan_in*]

source constraints/interfaces.sdc
source constraints/crossings.sdc
