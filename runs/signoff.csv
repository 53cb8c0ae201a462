name,figure,value
eland_subcore,bench_cycles,1765
eland_subcore,bench_dot_length,4
eland_subcore,bench_drain_cycles,277
eland_subcore,bench_gemm_fp8_cycles,17373
eland_subcore,bench_reload_cycles,267
eland_subcore,cell_area_um2,5775.59
eland_subcore,core_area_um2,15430.1
eland_subcore,die_area_um2,15974.1
eland_subcore,excepted_endpoints,0
eland_subcore,exceptions,2
eland_subcore,hold_slack_ns,0.00676
eland_subcore,period_ns,1
eland_subcore,power_mw,51.0953
eland_subcore,setup_slack_ns,0.020592
eland_subcore,synth_cells,42872
eland_subcore,timed_endpoints,20511
eland_subcore,wire_length_um,209463
eland_tc,bench_cycles,1765
eland_tc,bench_dot_length,4
eland_tc,bench_drain_cycles,277
eland_tc,bench_gemm_fp8_cycles,17373
eland_tc,bench_reload_cycles,267
eland_tc,cell_area_um2,7896.76
eland_tc,core_area_um2,126940
eland_tc,die_area_um2,128990
eland_tc,excepted_endpoints,230
eland_tc,exceptions,13
eland_tc,gemm_fp8_cycles_at_length_8,8686.5
eland_tc,hold_slack_ns,0.005135
eland_tc,max_delays_ns,18
eland_tc,period_ns,1
eland_tc,power_mw,288.294
eland_tc,setup_slack_ns,0.00379
eland_tc,synth_cells,32154
eland_tc,timed_endpoints,47114
eland_tc,wire_length_um,1.08548e+06
