set pclk_period 7.5
source constraints/clocks.sdc
