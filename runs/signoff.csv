name,figure,value
slice,bench_atom_beats_per_cycle,1
slice,bench_cycles_per_atom,6
slice,bench_frame_cycles_per_atom,9.725
slice,bench_workload_end_ns,221262
slice,bench_workload_start_ns,177762
slice,cell_area_um2,15073.3
slice,core_area_um2,43995.4
slice,die_area_um2,45826.7
slice,excepted_endpoints,0
slice,exceptions,4
slice,hold_slack_ns,0.010074
slice,period_ns,0.714
slice,power_mw,175.085
slice,setup_slack_ns,0.008973
slice,synth_cells,77667
slice,timed_endpoints,82360
slice,wire_length_um,695050
slice_two_lane,bench_atom_beats_per_cycle,1
slice_two_lane,bench_cycles_per_atom,3
slice_two_lane,bench_frame_cycles_per_atom,7.268
slice_two_lane,bench_workload_end_ns,210492
slice_two_lane,bench_workload_start_ns,177742
slice_two_lane,cell_area_um2,18688.6
slice_two_lane,core_area_um2,50024.1
slice_two_lane,die_area_um2,51975.5
slice_two_lane,excepted_endpoints,0
slice_two_lane,exceptions,4
slice_two_lane,hold_slack_ns,0.009321
slice_two_lane,period_ns,0.714
slice_two_lane,power_mw,196.498
slice_two_lane,setup_slack_ns,0.019751
slice_two_lane,synth_cells,95395
slice_two_lane,timed_endpoints,98662
slice_two_lane,wire_length_um,854866
tile,bench_atom_beats_per_cycle,1
tile,bench_cycles_per_atom,6
tile,bench_frame_cycles_per_atom,9.725
tile,bench_workload_end_ns,221343
tile,bench_workload_start_ns,177833
tile,cell_area_um2,11402.3
tile,core_area_um2,260514
tile,die_area_um2,264943
tile,excepted_endpoints,2640
tile,exceptions,32
tile,hold_slack_ns,0.005736
tile,max_delays_ns,1.514
tile,period_ns,10
tile,power_mw,789.991
tile,setup_slack_ns,0.030395
tile,synth_cells,51757
tile,timed_endpoints,65933
tile,wire_length_um,1.24631e+06
tile_two_lane,bench_atom_beats_per_cycle,1
tile_two_lane,bench_cycles_per_atom,3
tile_two_lane,bench_frame_cycles_per_atom,7.268
tile_two_lane,bench_workload_end_ns,210573
tile_two_lane,bench_workload_start_ns,177813
tile_two_lane,cell_area_um2,10403.1
tile_two_lane,core_area_um2,288807
tile_two_lane,die_area_um2,293469
tile_two_lane,excepted_endpoints,2640
tile_two_lane,exceptions,32
tile_two_lane,hold_slack_ns,0.003776
tile_two_lane,max_delays_ns,1.514
tile_two_lane,period_ns,10
tile_two_lane,power_mw,873.456
tile_two_lane,setup_slack_ns,0.049233
tile_two_lane,synth_cells,45751
tile_two_lane,timed_endpoints,58553
tile_two_lane,wire_length_um,1.14879e+06
