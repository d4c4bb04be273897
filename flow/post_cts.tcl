# port budgets follow the built tree, so the constraints are read again with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(PDA_SDC)
source $::env(PDA_ROOT)/flow/clock_power.tcl
repair_timing_helper
detailed_placement

source $::env(PDA_ROOT)/flow/report_cts.tcl
