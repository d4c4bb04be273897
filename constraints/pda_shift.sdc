set clk_period 40.0
set pclk_period 40.0
set test_level 1
source constraints/pda_common.sdc
