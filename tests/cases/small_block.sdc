create_clock -name clk -period 8.51 [get_ports clk]
set_input_delay -clock clk 1.0 [get_ports {rst_n data}]
set_output_delay -clock clk 1.0 [get_ports q*]
