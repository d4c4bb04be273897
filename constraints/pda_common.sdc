create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# test_mode selects the reset bypass and scan_en the scan path of every flop and clock gate
set_case_analysis $test_level [get_ports test_mode]
# held with test_mode, so that each mode times one path through the scan muxes
set_case_analysis $test_level [get_ports scan_en]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.040 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# pixel input, south edge
set s_axis_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$clk_edge -max 3.4 $s_axis_in
set_input_delay {*}$clk_edge -min 0.0 $s_axis_in
set_output_delay {*}$clk_edge -max 3.4 [get_ports s_axis_tready]
set_output_delay {*}$clk_edge -min 0.0 [get_ports s_axis_tready]

# result output, north edge
set m_axis_out [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$clk_edge -max 3.8 $m_axis_out
set_output_delay {*}$clk_edge -min 0.0 $m_axis_out
set_input_delay {*}$clk_edge -max 3.8 [get_ports m_axis_tready]
set_input_delay {*}$clk_edge -min 0.0 [get_ports m_axis_tready]

# apb, west edge
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_edge -max 9.0 $apb_in
set_input_delay {*}$pclk_edge -min 0.0 $apb_in
set_output_delay {*}$pclk_edge -max 9.0 $apb_out
set_output_delay {*}$pclk_edge -min 0.0 $apb_out

# scan, west edge
# Scan ports on clk are timed at 40% of the clock, but at least at the pixel port's 3.4 ns, which
# 40% of the 133 MHz grade's period falls below.
set clk_scan_delay [expr {max(0.4 * $clk_period, 3.4)}]
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_edge -max $clk_scan_delay $clk_scan_in
set_input_delay {*}$clk_edge -min 0.0 $clk_scan_in
set_output_delay {*}$clk_edge -max $clk_scan_delay $clk_scan_out
set_output_delay {*}$clk_edge -min 0.0 $clk_scan_out
set_input_delay {*}$pclk_edge -max [expr {0.4 * $pclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_edge -max [expr {0.4 * $pclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_edge -min 0.0 [get_ports {scan_out[7]}]

# clock domain crossings
# clk and pclk are asynchronous. Every crossing ends in a two-flop synchronizer or reads a bus that the
# handshake holds stable, so only the wire is bounded and hold is not checked.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks pclk]
# the same bound in the other direction
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_clocks clk]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous resets
# rst_n and presetn are asserted without a clock and released through reset synchronizers, and each
# reaches the other clock's domain only at the first stage of a two-flop reset synchronizer there, so
# their wires are bounded like a crossing and hold is not checked
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n presetn}]
# asynchronous assertion has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n presetn}]
