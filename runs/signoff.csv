name,figure,value
ldr_slice,bench_events_per_kcycle,1000
ldr_slice,bench_request_latency,11
ldr_slice,cell_area_um2,4379.1
ldr_slice,core_area_um2,12695.9
ldr_slice,die_area_um2,13405.8
ldr_slice,excepted_endpoints,1514
ldr_slice,exceptions,17
ldr_slice,hold_slack_ns,0.010267
ldr_slice,max_delays_ns,15.952
ldr_slice,period_ns,0.952
ldr_slice,power_mw,128.791
ldr_slice,setup_slack_ns,0.017698
ldr_slice,synth_cells,25902
ldr_slice,timed_endpoints,15871
ldr_slice,wire_length_um,242636
ldr_slice_eco,bench_events_per_kcycle,1000
ldr_slice_eco,bench_request_latency,11
ldr_slice_eco,cell_area_um2,4379.1
ldr_slice_eco,core_area_um2,12695.9
ldr_slice_eco,die_area_um2,13405.8
ldr_slice_eco,eco_cells_changed,0
ldr_slice_eco,eco_cells_resized,0
ldr_slice_eco,excepted_endpoints,1562
ldr_slice_eco,exceptions,17
ldr_slice_eco,hold_slack_ns,0.010232
ldr_slice_eco,max_delays_ns,15.952
ldr_slice_eco,metal_only_moved,0
ldr_slice_eco,period_ns,0.952
ldr_slice_eco,power_mw,128.876
ldr_slice_eco,setup_slack_ns,0.017118
ldr_slice_eco,synth_cells,24568
ldr_slice_eco,timed_endpoints,16015
ldr_slice_eco,wire_length_um,256213
ldr_slice_fast,bench_events_per_kcycle,1000
ldr_slice_fast,bench_request_latency,11
ldr_slice_fast,cell_area_um2,4382.75
ldr_slice_fast,core_area_um2,12706.3
ldr_slice_fast,die_area_um2,13416.4
ldr_slice_fast,excepted_endpoints,1452
ldr_slice_fast,exceptions,17
ldr_slice_fast,hold_slack_ns,0.010688
ldr_slice_fast,max_delays_ns,15.909
ldr_slice_fast,period_ns,0.909
ldr_slice_fast,power_mw,133.023
ldr_slice_fast,setup_slack_ns,0.014889
ldr_slice_fast,synth_cells,26108
ldr_slice_fast,timed_endpoints,15819
ldr_slice_fast,wire_length_um,253565
ldr_top,bench_events_per_kcycle,1000
ldr_top,bench_request_latency,11
ldr_top,cell_area_um2,1945.15
ldr_top,core_area_um2,91431.1
ldr_top,die_area_um2,92759.9
ldr_top,excepted_endpoints,1722
ldr_top,exceptions,17
ldr_top,hold_slack_ns,0.00876
ldr_top,max_delays_ns,15.952
ldr_top,period_ns,0.952
ldr_top,power_mw,541.66
ldr_top,setup_slack_ns,0.062852
ldr_top,synth_cells,5787
ldr_top,timed_endpoints,12994
ldr_top,wire_length_um,200000
ldr_top_eco,bench_events_per_kcycle,1000
ldr_top_eco,bench_request_latency,11
ldr_top_eco,cell_area_um2,1945.15
ldr_top_eco,core_area_um2,91431.1
ldr_top_eco,die_area_um2,92759.9
ldr_top_eco,excepted_endpoints,1722
ldr_top_eco,exceptions,17
ldr_top_eco,hold_slack_ns,0.00876
ldr_top_eco,max_delays_ns,15.952
ldr_top_eco,period_ns,0.952
ldr_top_eco,power_mw,541.654
ldr_top_eco,setup_slack_ns,0.063046
ldr_top_eco,synth_cells,5787
ldr_top_eco,timed_endpoints,12994
ldr_top_eco,wire_length_um,200000
ldr_top_fast,bench_events_per_kcycle,1000
ldr_top_fast,bench_request_latency,11
ldr_top_fast,cell_area_um2,1921.51
ldr_top_fast,core_area_um2,91458.7
ldr_top_fast,die_area_um2,92787.8
ldr_top_fast,excepted_endpoints,1660
ldr_top_fast,exceptions,17
ldr_top_fast,hold_slack_ns,0.007776
ldr_top_fast,max_delays_ns,15.909
ldr_top_fast,period_ns,0.909
ldr_top_fast,power_mw,558.661
ldr_top_fast,setup_slack_ns,0.004328
ldr_top_fast,synth_cells,5761
ldr_top_fast,timed_endpoints,12990
ldr_top_fast,wire_length_um,192796
