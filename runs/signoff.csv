name,figure,value
asm_tile,bench_aligned_bases,12288
asm_tile,bench_aligned_cycles,1536
asm_tile,bench_cycles,7442
asm_tile,bench_job150_bases,6336
asm_tile,bench_job150_cycles,858
asm_tile,bench_job150_millibases_per_cycle,7384
asm_tile,bench_steady_from_ns,1521
asm_tile,bench_steady_to_ns,2967
asm_tile,bench_window_bases,48
asm_tile,cell_area_um2,3791.06
asm_tile,core_area_um2,5355.29
asm_tile,die_area_um2,5692.85
asm_tile,excepted_endpoints,0
asm_tile,exceptions,2
asm_tile,hold_slack_ns,0.014924
asm_tile,period_ns,0.941
asm_tile,power_mw,4.43594
asm_tile,setup_slack_ns,0.036733
asm_tile,synth_cells,18501
asm_tile,timed_endpoints,24330
asm_tile,wire_length_um,112941
asm_top,bench_aligned_bases,12288
asm_top,bench_aligned_cycles,1536
asm_top,bench_cycles,7460
asm_top,bench_job150_bases,6336
asm_top,bench_job150_cycles,859
asm_top,bench_job150_millibases_per_cycle,7376
asm_top,bench_steady_from_ns,1521
asm_top,bench_steady_to_ns,2967
asm_top,bench_window_bases,48
asm_top,cell_area_um2,10531.3
asm_top,core_area_um2,126186
asm_top,die_area_um2,129787
asm_top,excepted_endpoints,5618
asm_top,exceptions,12
asm_top,hold_slack_ns,0.010349
asm_top,max_delays_ns,12.823
asm_top,period_ns,0.941
asm_top,power_mw,113.42
asm_top,setup_slack_ns,0.024554
asm_top,synth_cells,50603
asm_top,throughput_margin,0
asm_top,timed_endpoints,82512
asm_top,wire_length_um,772673
asm_top_eco,bench_aligned_bases,12288
asm_top_eco,bench_aligned_cycles,1536
asm_top_eco,bench_cycles,7460
asm_top_eco,bench_job150_bases,6336
asm_top_eco,bench_job150_cycles,859
asm_top_eco,bench_job150_millibases_per_cycle,7376
asm_top_eco,bench_steady_from_ns,1521
asm_top_eco,bench_steady_to_ns,2967
asm_top_eco,bench_window_bases,48
asm_top_eco,cell_area_um2,11279.7
asm_top_eco,core_area_um2,126186
asm_top_eco,die_area_um2,129787
asm_top_eco,excepted_endpoints,5614
asm_top_eco,exceptions,12
asm_top_eco,hold_slack_ns,0.008937
asm_top_eco,max_delays_ns,12.823
asm_top_eco,period_ns,0.941
asm_top_eco,power_mw,117.983
asm_top_eco,setup_slack_ns,0.01072
asm_top_eco,synth_cells,50603
asm_top_eco,throughput_margin,0
asm_top_eco,timed_endpoints,82510
asm_top_eco,wire_length_um,773542
