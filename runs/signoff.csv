name,figure,value
reasm_delivery,bench_ingress_gbps,460.5
reasm_delivery,cell_area_um2,3403.96
reasm_delivery,core_area_um2,4837.29
reasm_delivery,die_area_um2,4837.29
reasm_delivery,excepted_endpoints,0
reasm_delivery,exceptions,3
reasm_delivery,hold_slack_ns,0.009954
reasm_delivery,period_ns,1.111
reasm_delivery,power_mw,12.6016
reasm_delivery,setup_slack_ns,0.050615
reasm_delivery,synth_cells,13437
reasm_delivery,timed_endpoints,21472
reasm_delivery,wire_length_um,147723
reasm_delivery_eco,bench_ingress_gbps,460.5
reasm_delivery_eco,cell_area_um2,3404.04
reasm_delivery_eco,core_area_um2,4837.29
reasm_delivery_eco,die_area_um2,4837.29
reasm_delivery_eco,eco_changed_pct,0.0169664
reasm_delivery_eco,excepted_endpoints,0
reasm_delivery_eco,exceptions,3
reasm_delivery_eco,hold_slack_ns,0.004935
reasm_delivery_eco,period_ns,1.111
reasm_delivery_eco,power_mw,12.6028
reasm_delivery_eco,setup_slack_ns,0.049664
reasm_delivery_eco,synth_cells,13437
reasm_delivery_eco,timed_endpoints,21472
reasm_delivery_eco,wire_length_um,147718
reasm_engine,bench_ingress_gbps,460.5
reasm_engine,cell_area_um2,3636.97
reasm_engine,core_area_um2,97311.4
reasm_engine,die_area_um2,97311.4
reasm_engine,excepted_endpoints,2612
reasm_engine,exceptions,13
reasm_engine,hold_slack_ns,0.009636
reasm_engine,max_delays_ns,13.611
reasm_engine,period_ns,1.111
reasm_engine,power_mw,230.349
reasm_engine,setup_slack_ns,0.070569
reasm_engine,synth_cells,13718
reasm_engine,timed_endpoints,31823
reasm_engine,wire_length_um,386036
reasm_engine_eco,bench_ingress_gbps,460.5
reasm_engine_eco,cell_area_um2,3638.83
reasm_engine_eco,core_area_um2,97311.4
reasm_engine_eco,die_area_um2,97311.4
reasm_engine_eco,eco_changed_pct,0.257069
reasm_engine_eco,excepted_endpoints,2612
reasm_engine_eco,exceptions,13
reasm_engine_eco,hold_slack_ns,0.00453
reasm_engine_eco,max_delays_ns,13.611
reasm_engine_eco,period_ns,1.111
reasm_engine_eco,power_mw,230.368
reasm_engine_eco,setup_slack_ns,0.07095
reasm_engine_eco,synth_cells,13718
reasm_engine_eco,timed_endpoints,31823
reasm_engine_eco,wire_length_um,386059
reasm_slice,bench_ingress_gbps,460.5
reasm_slice,cell_area_um2,9435.67
reasm_slice,core_area_um2,12462.8
reasm_slice,die_area_um2,19987.4
reasm_slice,excepted_endpoints,0
reasm_slice,exceptions,3
reasm_slice,hold_slack_ns,0.010549
reasm_slice,period_ns,1.111
reasm_slice,power_mw,50.9421
reasm_slice,setup_slack_ns,0.00891
reasm_slice,synth_cells,41777
reasm_slice,timed_endpoints,58196
reasm_slice,wire_length_um,574539
reasm_slice_eco,bench_ingress_gbps,460.5
reasm_slice_eco,cell_area_um2,9440
reasm_slice_eco,core_area_um2,12462.8
reasm_slice_eco,die_area_um2,19987.4
reasm_slice_eco,eco_changed_pct,0.198375
reasm_slice_eco,excepted_endpoints,0
reasm_slice_eco,exceptions,3
reasm_slice_eco,hold_slack_ns,0.004606
reasm_slice_eco,period_ns,1.111
reasm_slice_eco,power_mw,50.945
reasm_slice_eco,setup_slack_ns,0.008973
reasm_slice_eco,synth_cells,41777
reasm_slice_eco,timed_endpoints,58196
reasm_slice_eco,wire_length_um,574684
