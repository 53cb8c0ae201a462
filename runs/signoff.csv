name,figure,value
eland_subcore,bench_cycles,1765
eland_subcore,bench_dot_length,4
eland_subcore,bench_drain_cycles,277
eland_subcore,bench_gemm_fp8_cycles,17373
eland_subcore,bench_reload_cycles,267
eland_subcore,cell_area_um2,5805.96
eland_subcore,core_area_um2,15041.9
eland_subcore,die_area_um2,15578.4
eland_subcore,excepted_endpoints,0
eland_subcore,exceptions,2
eland_subcore,hold_slack_ns,-0.000706
eland_subcore,period_ns,1
eland_subcore,power_mw,51.0831
eland_subcore,setup_slack_ns,0.018677
eland_subcore,synth_cells,42840
eland_subcore,timed_endpoints,20511
eland_subcore,wire_length_um,210251
