name,figure,value
asm_tile,bench_aligned_bases,12288
asm_tile,bench_aligned_cycles,1536
asm_tile,bench_cycles,7468
asm_tile,bench_job150_bases,6336
asm_tile,bench_job150_cycles,859
asm_tile,bench_job150_millibases_per_cycle,7376
asm_tile,bench_steady_from_ns,1520
asm_tile,bench_steady_to_ns,2966
asm_tile,bench_window_bases,48
asm_tile,cell_area_um2,3791.06
asm_tile,core_area_um2,5355.29
asm_tile,die_area_um2,5692.85
asm_tile,excepted_endpoints,0
asm_tile,exceptions,2
asm_tile,hold_slack_ns,0.014924
asm_tile,period_ns,0.941
asm_tile,power_mw,4.42379
asm_tile,setup_slack_ns,0.036733
asm_tile,synth_cells,18501
asm_tile,timed_endpoints,24330
asm_tile,wire_length_um,112941
