name,figure,value
reasm_delivery,bench_ingress_gbps,460.5
reasm_delivery,cell_area_um2,3960
reasm_delivery,core_area_um2,17764.3
reasm_delivery,die_area_um2,17764.3
reasm_delivery,excepted_endpoints,0
reasm_delivery,exceptions,3
reasm_delivery,hold_slack_ns,0.009733
reasm_delivery,period_ns,1.111
reasm_delivery,power_mw,14.438
reasm_delivery,setup_slack_ns,0.046032
reasm_delivery,synth_cells,13467
reasm_delivery,timed_endpoints,21472
reasm_delivery,wire_length_um,437357
