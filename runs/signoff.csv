name,figure,value
pt_tile,bench_tile_latency_cycles,52
pt_tile,cell_area_um2,297854
pt_tile,core_area_um2,465865
pt_tile,die_area_um2,491543
pt_tile,excepted_endpoints,0
pt_tile,exceptions,2
pt_tile,hold_slack_ns,0.078745
pt_tile,period_ns,7.5
pt_tile,power_mw,12.1276
pt_tile,setup_slack_ns,1.26578
pt_tile,synth_cells,14261
pt_tile,timed_endpoints,18587
pt_tile,wire_length_um,593626
pt_top,bench_event_cycles,32
pt_top,bench_traffic_from_ns,334432
pt_top,bench_traffic_to_ns,377333
pt_top,cell_area_um2,457358
pt_top,core_area_um2,3.67789e+06
pt_top,die_area_um2,3.74397e+06
pt_top,excepted_endpoints,9362
pt_top,exceptions,14
pt_top,hold_slack_ns,0.153701
pt_top,max_delays_ns,47.5
pt_top,period_ns,7.5
pt_top,power_mw,100.739
pt_top,setup_slack_ns,0.440523
pt_top,synth_cells,16675
pt_top,timed_endpoints,29552
pt_top,wire_length_um,2.13629e+06
pt_top_quality_cut,bench_event_cycles,32
pt_top_quality_cut,bench_traffic_from_ns,334432
pt_top_quality_cut,bench_traffic_to_ns,377333
pt_top_quality_cut,cell_area_um2,448275
pt_top_quality_cut,core_area_um2,3.84244e+06
pt_top_quality_cut,die_area_um2,3.91007e+06
pt_top_quality_cut,excepted_endpoints,332
pt_top_quality_cut,exceptions,10
pt_top_quality_cut,hold_slack_ns,0.088794
pt_top_quality_cut,max_delays_ns,47.5
pt_top_quality_cut,period_ns,7.5
pt_top_quality_cut,power_mw,110.602
pt_top_quality_cut,setup_slack_ns,0.158009
pt_top_quality_cut,synth_cells,16676
pt_top_quality_cut,timed_endpoints,16566
pt_top_quality_cut,wire_length_um,1.89241e+06
