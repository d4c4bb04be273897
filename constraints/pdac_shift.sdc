set clk_period 40.0
set pclk_period 40.0
set crossing_bound 8.51
set test_level 1
source constraints/pda_common.sdc

# resets
# both resets are held high while the chains shift, and test_mode routes them straight to the flops
set_case_analysis 1 [get_ports rst_n]
# the same for the apb side
set_case_analysis 1 [get_ports presetn]
