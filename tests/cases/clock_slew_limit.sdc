create_clock -name clk -period 8.51 [get_ports clk]
set_input_delay -clock clk 1.0 [get_ports {rst_n data}]
set_output_delay -clock clk 1.0 [get_ports q*]
# a limit that one buffer driving flops 130 um apart can't meet
set_max_transition 0.02 -clock_path [get_clocks clk]
