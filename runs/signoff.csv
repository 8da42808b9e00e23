name,figure,value
isv,bench_cycles,120333
isv,bench_inorder_latency_cycles,4
isv,bench_messages_per_kcycle,1000
isv,cell_area_um2,14262
isv,core_area_um2,35544.3
isv,die_area_um2,37215
isv,excepted_endpoints,2504
isv,exceptions,20
isv,hold_slack_ns,0.014239
isv,max_delays_ns,1.25
isv,period_ns,1.25
isv,power_mw,66.3657
isv,setup_slack_ns,0.178684
isv,synth_cells,55949
isv,timed_endpoints,85289
isv,wire_length_um,651386
isv_eco1,bench_cycles,120333
isv_eco1,bench_inorder_latency_cycles,4
isv_eco1,bench_messages_per_kcycle,1000
isv_eco1,cell_area_um2,14262
isv_eco1,core_area_um2,35544.3
isv_eco1,die_area_um2,37215
isv_eco1,excepted_endpoints,2504
isv_eco1,exceptions,20
isv_eco1,hold_slack_ns,0.014239
isv_eco1,max_delays_ns,1.25
isv_eco1,period_ns,1.25
isv_eco1,power_mw,66.3664
isv_eco1,setup_slack_ns,0.159754
isv_eco1,synth_cells,56525
isv_eco1,timed_endpoints,85277
isv_eco1,wire_length_um,651477
