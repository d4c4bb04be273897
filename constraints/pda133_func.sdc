set clk_period 7.5
set pclk_period 20.0
set crossing_bound 7.5
set test_level 0
source constraints/pda_common.sdc
