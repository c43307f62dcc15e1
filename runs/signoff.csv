name,figure,value
reasm_delivery,bench_ingress_gbps,460.5
reasm_delivery,cell_area_um2,3406.14
reasm_delivery,core_area_um2,4837.29
reasm_delivery,die_area_um2,4837.29
reasm_delivery,excepted_endpoints,0
reasm_delivery,exceptions,3
reasm_delivery,hold_slack_ns,0.01151
reasm_delivery,period_ns,1.111
reasm_delivery,power_mw,12.5636
reasm_delivery,setup_slack_ns,0.023064
reasm_delivery,synth_cells,13479
reasm_delivery,timed_endpoints,21472
reasm_delivery,wire_length_um,148051
reasm_delivery_eco,bench_ingress_gbps,460.5
reasm_delivery_eco,cell_area_um2,3406.14
reasm_delivery_eco,core_area_um2,4837.29
reasm_delivery_eco,die_area_um2,4837.29
reasm_delivery_eco,excepted_endpoints,0
reasm_delivery_eco,exceptions,3
reasm_delivery_eco,hold_slack_ns,0.00651
reasm_delivery_eco,period_ns,1.111
reasm_delivery_eco,power_mw,12.5636
reasm_delivery_eco,setup_slack_ns,0.023064
reasm_delivery_eco,synth_cells,13479
reasm_delivery_eco,timed_endpoints,21472
reasm_delivery_eco,wire_length_um,148051
reasm_engine,bench_ingress_gbps,460.5
reasm_engine,cell_area_um2,3652.2
reasm_engine,core_area_um2,97311.4
reasm_engine,die_area_um2,97311.4
reasm_engine,excepted_endpoints,5216
reasm_engine,exceptions,17
reasm_engine,hold_slack_ns,0.010672
reasm_engine,max_delays_ns,13.611
reasm_engine,period_ns,1.111
reasm_engine,power_mw,225.26
reasm_engine,setup_slack_ns,0.10157
reasm_engine,synth_cells,13688
reasm_engine,timed_endpoints,31813
reasm_engine,wire_length_um,439648
reasm_engine_eco,bench_ingress_gbps,460.5
reasm_engine_eco,cell_area_um2,3654.03
reasm_engine_eco,core_area_um2,97311.4
reasm_engine_eco,die_area_um2,97311.4
reasm_engine_eco,eco_changed_pct,0.200535
reasm_engine_eco,excepted_endpoints,5216
reasm_engine_eco,exceptions,17
reasm_engine_eco,hold_slack_ns,0.005884
reasm_engine_eco,max_delays_ns,13.611
reasm_engine_eco,period_ns,1.111
reasm_engine_eco,power_mw,225.287
reasm_engine_eco,setup_slack_ns,0.101661
reasm_engine_eco,synth_cells,13688
reasm_engine_eco,timed_endpoints,31813
reasm_engine_eco,wire_length_um,439656
reasm_slice,bench_ingress_gbps,460.5
reasm_slice,cell_area_um2,9242.45
reasm_slice,core_area_um2,12462.8
reasm_slice,die_area_um2,19987.4
reasm_slice,excepted_endpoints,0
reasm_slice,exceptions,3
reasm_slice,hold_slack_ns,0.011709
reasm_slice,period_ns,1.111
reasm_slice,power_mw,48.9587
reasm_slice,setup_slack_ns,0.023534
reasm_slice,synth_cells,41076
reasm_slice,timed_endpoints,57020
reasm_slice,wire_length_um,568362
reasm_slice_eco,bench_ingress_gbps,460.5
reasm_slice_eco,cell_area_um2,9250.32
reasm_slice_eco,core_area_um2,12462.8
reasm_slice_eco,die_area_um2,19987.4
reasm_slice_eco,eco_changed_pct,0.374828
reasm_slice_eco,excepted_endpoints,0
reasm_slice_eco,exceptions,3
reasm_slice_eco,hold_slack_ns,0.006626
reasm_slice_eco,period_ns,1.111
reasm_slice_eco,power_mw,48.9632
reasm_slice_eco,setup_slack_ns,0.023611
reasm_slice_eco,synth_cells,41076
reasm_slice_eco,timed_endpoints,57020
reasm_slice_eco,wire_length_um,568512
