name,figure,value
asm_tile,bench_aligned_bases,12288
asm_tile,bench_aligned_cycles,1536
asm_tile,bench_cycles,7460
asm_tile,bench_job150_bases,6336
asm_tile,bench_job150_cycles,859
asm_tile,bench_job150_millibases_per_cycle,7376
asm_tile,bench_steady_from_ns,1521
asm_tile,bench_steady_to_ns,2967
asm_tile,bench_window_bases,48
asm_tile,cell_area_um2,3796.5
asm_tile,core_area_um2,5355.29
asm_tile,die_area_um2,5692.85
asm_tile,excepted_endpoints,0
asm_tile,exceptions,2
asm_tile,hold_slack_ns,0.013463
asm_tile,period_ns,0.941
asm_tile,power_mw,4.44352
asm_tile,setup_slack_ns,0.033803
asm_tile,synth_cells,18501
asm_tile,timed_endpoints,24330
asm_tile,wire_length_um,116110
asm_top,bench_aligned_bases,12288
asm_top,bench_aligned_cycles,1536
asm_top,bench_cycles,7460
asm_top,bench_job150_bases,6336
asm_top,bench_job150_cycles,859
asm_top,bench_job150_millibases_per_cycle,7376
asm_top,bench_steady_from_ns,1521
asm_top,bench_steady_to_ns,2967
asm_top,bench_window_bases,48
asm_top,cell_area_um2,10620.7
asm_top,core_area_um2,126186
asm_top,die_area_um2,129787
asm_top,excepted_endpoints,5618
asm_top,exceptions,12
asm_top,hold_slack_ns,0.010038
asm_top,max_delays_ns,12.823
asm_top,period_ns,0.941
asm_top,power_mw,113.367
asm_top,setup_slack_ns,0.023951
asm_top,synth_cells,50820
asm_top,throughput_margin,0
asm_top,timed_endpoints,82512
asm_top,wire_length_um,758889
