set clk_period 8.51
set pclk_period 20.0
set crossing_bound 8.51
set test_level 0
source constraints/pda_common.sdc
