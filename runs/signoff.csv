name,figure,value
slice,bench_cycles_per_atom,3
slice,bench_frame_cycles_per_atom,7.264
slice,bench_workload_end_ns,195742
slice,bench_workload_start_ns,177702
slice,cell_area_um2,18293.5
slice,core_area_um2,50024.1
slice,die_area_um2,51975.5
slice,excepted_endpoints,0
slice,exceptions,4
slice,hold_slack_ns,0.005376
slice,period_ns,0.714
slice,power_mw,195.726
slice,setup_slack_ns,0.015401
slice,synth_cells,95395
slice,timed_endpoints,98662
slice,wire_length_um,838906
