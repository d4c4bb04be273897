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
pda,cell_area_um2,936370
pda,core_area_um2,3.84922e+06
pda,die_area_um2,4.06185e+06
pda,excepted_endpoints,744
pda,exceptions,10
pda,hold_slack_ns,0.110724
pda,max_delays_ns,8.51
pda,period_ns,8.51
pda,power_mw,43.3595
pda,setup_slack_ns,0.575181
pda,synth_cells,28532
pda,timed_endpoints,49459
pda,wire_length_um,2.68476e+06
pda133,bench_analysis_cycles,614
pda133,bench_analysis_cycles_pairs,628
pda133,bench_capture_stall_cycles,0
pda133,bench_cycles,17675
pda133,bench_full_end_ns,32085
pda133,bench_full_start_ns,5213
pda133,bench_half_end_ns,93518
pda133,bench_half_start_ns,32093
pda133,bench_idle_end_ns,132188
pda133,bench_idle_start_ns,102188
pda133,cell_area_um2,931027
pda133,core_area_um2,3.84922e+06
pda133,die_area_um2,4.06185e+06
pda133,excepted_endpoints,744
pda133,exceptions,10
pda133,hold_slack_ns,0.11774
pda133,max_delays_ns,7.5
pda133,period_ns,7.5
pda133,power_mw,48.6855
pda133,setup_slack_ns,0.367783
pda133,synth_cells,28483
pda133,timed_endpoints,49459
pda133,wire_length_um,2.66904e+06
pdac,bench_analysis_cycles,614
pdac,bench_analysis_cycles_pairs,628
pdac,bench_capture_stall_cycles,0
pdac,bench_cycles,17583
pdac,bench_full_end_ns,36261
pdac,bench_full_start_ns,5770
pdac,bench_half_end_ns,105967
pdac,bench_half_start_ns,36270
pdac,bench_idle_end_ns,149206
pdac,bench_idle_start_ns,115166
pdac,cell_area_um2,937798
pdac,core_area_um2,3.23734e+06
pdac,die_area_um2,3.43267e+06
pdac,excepted_endpoints,744
pdac,exceptions,10
pdac,hold_slack_ns,0.112582
pdac,max_delays_ns,8.51
pdac,period_ns,8.51
pdac,power_mw,43.2428
pdac,setup_slack_ns,0.640043
pdac,synth_cells,28532
pdac,timed_endpoints,49459
pdac,wire_length_um,2.66658e+06
