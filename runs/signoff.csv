name,figure,value
tp_alloc,bench_lookups_per_cycle,8
tp_alloc,bench_workload_end_ns,8037
tp_alloc,bench_workload_start_ns,241
tp_alloc,cell_area_um2,4186.09
tp_alloc,core_area_um2,12191.5
tp_alloc,die_area_um2,12695.7
tp_alloc,excepted_endpoints,0
tp_alloc,exceptions,1
tp_alloc,hold_slack_ns,0.009456
tp_alloc,period_ns,1
tp_alloc,power_mw,21.8922
tp_alloc,setup_slack_ns,0.015759
tp_alloc,synth_cells,29137
tp_alloc,timed_endpoints,15600
tp_alloc,wire_length_um,266905
tp_slice,bench_lookups_per_cycle,8
tp_slice,bench_workload_end_ns,8037
tp_slice,bench_workload_start_ns,241
tp_slice,cell_area_um2,1730.68
tp_slice,core_area_um2,6902.11
tp_slice,die_area_um2,7265.68
tp_slice,excepted_endpoints,0
tp_slice,exceptions,1
tp_slice,hold_slack_ns,0.009986
tp_slice,period_ns,1
tp_slice,power_mw,18.6661
tp_slice,setup_slack_ns,0.022047
tp_slice,synth_cells,8737
tp_slice,timed_endpoints,11292
tp_slice,wire_length_um,93499.6
tp_top,aspect,1.25
tp_top,bench_lookups_per_cycle,8
tp_top,bench_workload_end_ns,8037
tp_top,bench_workload_start_ns,241
tp_top,cell_area_um2,2275.12
tp_top,core_area_um2,70952.6
tp_top,die_area_um2,72115.2
tp_top,excepted_endpoints,392
tp_top,exceptions,11
tp_top,hold_slack_ns,0.006828
tp_top,max_delays_ns,1
tp_top,multicycles,19
tp_top,period_ns,1
tp_top,power_mw,122.84
tp_top,setup_slack_ns,0.010777
tp_top,synth_cells,7825
tp_top,timed_endpoints,12740
tp_top,wire_length_um,215192
