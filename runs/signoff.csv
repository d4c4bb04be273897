name,figure,value
pda,bench_analysis_cycles,614
pda,bench_analysis_cycles_pairs,628
pda,bench_capture_stall_cycles,0
pda,bench_cycles,17583
pda,bench_full_end_ns,36261
pda,bench_full_start_ns,5770
pda,bench_half_end_ns,105967
pda,bench_half_start_ns,36270
pda,bench_idle_end_ns,149206
pda,bench_idle_start_ns,115166
pda,cell_area_um2,914461
pda,core_area_um2,3.84922e+06
pda,die_area_um2,4.06185e+06
pda,excepted_endpoints,740
pda,exceptions,10
pda,hold_slack_ns,0.060151
pda,max_delays_ns,8.51
pda,period_ns,8.51
pda,power_mw,43.1932
pda,setup_slack_ns,0.661714
pda,synth_cells,28496
pda,timed_endpoints,49457
pda,wire_length_um,2.67486e+06
