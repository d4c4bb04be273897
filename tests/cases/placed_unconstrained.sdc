create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# deliberate faults: no port has a budget, and an exception names no object
set_max_delay 2.0 -from [get_pins u_no_such_unit/Q]
