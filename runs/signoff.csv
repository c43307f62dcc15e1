name,figure,value
reasm_delivery,bench_ingress_gbps,460.5
reasm_delivery,cell_area_um2,3421.69
reasm_delivery,core_area_um2,4837.29
reasm_delivery,die_area_um2,4837.29
reasm_delivery,excepted_endpoints,0
reasm_delivery,exceptions,3
reasm_delivery,hold_slack_ns,0.011022
reasm_delivery,period_ns,1.111
reasm_delivery,power_mw,12.6375
reasm_delivery,setup_slack_ns,0.055368
reasm_delivery,synth_cells,13467
reasm_delivery,timed_endpoints,21472
reasm_delivery,wire_length_um,149829
reasm_engine,bench_ingress_gbps,460.5
reasm_engine,cell_area_um2,3419.29
reasm_engine,core_area_um2,97311.4
reasm_engine,die_area_um2,97311.4
reasm_engine,excepted_endpoints,5216
reasm_engine,exceptions,17
reasm_engine,hold_slack_ns,0.011117
reasm_engine,max_delays_ns,13.611
reasm_engine,period_ns,1.111
reasm_engine,power_mw,218.929
reasm_engine,setup_slack_ns,0.095915
reasm_engine,synth_cells,13744
reasm_engine,timed_endpoints,31813
reasm_engine,wire_length_um,489304
reasm_slice,bench_ingress_gbps,460.5
reasm_slice,cell_area_um2,9076.17
reasm_slice,core_area_um2,12462.8
reasm_slice,die_area_um2,19987.4
reasm_slice,excepted_endpoints,0
reasm_slice,exceptions,3
reasm_slice,hold_slack_ns,0.011755
reasm_slice,period_ns,1.111
reasm_slice,power_mw,48.1488
reasm_slice,setup_slack_ns,0.032122
reasm_slice,synth_cells,41076
reasm_slice,timed_endpoints,57020
reasm_slice,wire_length_um,562325
