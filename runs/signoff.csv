name,figure,value
reasm_delivery,bench_ingress_gbps,460.5
reasm_delivery,cell_area_um2,3411.56
reasm_delivery,core_area_um2,4837.29
reasm_delivery,die_area_um2,4837.29
reasm_delivery,excepted_endpoints,0
reasm_delivery,exceptions,3
reasm_delivery,hold_slack_ns,0.011131
reasm_delivery,period_ns,1.111
reasm_delivery,power_mw,12.556
reasm_delivery,setup_slack_ns,0.052475
reasm_delivery,synth_cells,13479
reasm_delivery,timed_endpoints,21472
reasm_delivery,wire_length_um,148355
reasm_delivery_eco,bench_ingress_gbps,460.5
reasm_delivery_eco,cell_area_um2,3411.56
reasm_delivery_eco,core_area_um2,4837.29
reasm_delivery_eco,die_area_um2,4837.29
reasm_delivery_eco,eco_changed_pct,0.00424683
reasm_delivery_eco,excepted_endpoints,0
reasm_delivery_eco,exceptions,3
reasm_delivery_eco,hold_slack_ns,0.006131
reasm_delivery_eco,period_ns,1.111
reasm_delivery_eco,power_mw,12.5564
reasm_delivery_eco,setup_slack_ns,0.052257
reasm_delivery_eco,synth_cells,13479
reasm_delivery_eco,timed_endpoints,21472
reasm_delivery_eco,wire_length_um,148353
reasm_engine,bench_ingress_gbps,460.5
reasm_engine,cell_area_um2,3610.91
reasm_engine,core_area_um2,97311.4
reasm_engine,die_area_um2,97311.4
reasm_engine,excepted_endpoints,5216
reasm_engine,exceptions,17
reasm_engine,hold_slack_ns,0.010657
reasm_engine,max_delays_ns,13.611
reasm_engine,period_ns,1.111
reasm_engine,power_mw,227.251
reasm_engine,setup_slack_ns,0.100768
reasm_engine,synth_cells,13638
reasm_engine,timed_endpoints,31813
reasm_engine,wire_length_um,391741
reasm_engine_eco,bench_ingress_gbps,460.5
reasm_engine_eco,cell_area_um2,3611.66
reasm_engine_eco,core_area_um2,97311.4
reasm_engine_eco,die_area_um2,97311.4
reasm_engine_eco,eco_changed_pct,0.095816
reasm_engine_eco,excepted_endpoints,5216
reasm_engine_eco,exceptions,17
reasm_engine_eco,hold_slack_ns,0.005129
reasm_engine_eco,max_delays_ns,13.611
reasm_engine_eco,period_ns,1.111
reasm_engine_eco,power_mw,227.269
reasm_engine_eco,setup_slack_ns,0.100662
reasm_engine_eco,synth_cells,13638
reasm_engine_eco,timed_endpoints,31813
reasm_engine_eco,wire_length_um,391735
reasm_slice,bench_ingress_gbps,460.5
reasm_slice,cell_area_um2,9264.25
reasm_slice,core_area_um2,12462.8
reasm_slice,die_area_um2,19987.4
reasm_slice,excepted_endpoints,0
reasm_slice,exceptions,3
reasm_slice,hold_slack_ns,0.011346
reasm_slice,period_ns,1.111
reasm_slice,power_mw,50.1494
reasm_slice,setup_slack_ns,0.022831
reasm_slice,synth_cells,41734
reasm_slice,timed_endpoints,58252
reasm_slice,wire_length_um,572420
reasm_slice_eco,bench_ingress_gbps,460.5
reasm_slice_eco,cell_area_um2,9270.63
reasm_slice_eco,core_area_um2,12462.8
reasm_slice_eco,die_area_um2,19987.4
reasm_slice_eco,eco_changed_pct,0.251614
reasm_slice_eco,excepted_endpoints,0
reasm_slice_eco,exceptions,3
reasm_slice_eco,hold_slack_ns,0.006346
reasm_slice_eco,period_ns,1.111
reasm_slice_eco,power_mw,50.1529
reasm_slice_eco,setup_slack_ns,0.022826
reasm_slice_eco,synth_cells,41734
reasm_slice_eco,timed_endpoints,58252
reasm_slice_eco,wire_length_um,572671
