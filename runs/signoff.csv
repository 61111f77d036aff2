name,figure,value
dmt_ec,bench_cycles,278989
dmt_ec,bench_replica_cycles,35328
dmt_ec,bench_replica_latency_cycles,7835
dmt_ec,bench_rx_latency_qtr_cycles,3
dmt_ec,cell_area_um2,988197
dmt_ec,core_area_um2,3.57574e+06
dmt_ec,die_area_um2,3.65915e+06
dmt_ec,excepted_endpoints,6
dmt_ec,exceptions,5
dmt_ec,hold_slack_ns,0.015644
dmt_ec,max_delays_ns,7.0765
dmt_ec,period_ns,7.0765
dmt_ec,power_mw,59.6774
dmt_ec,setup_slack_ns,-0.616781
dmt_ec,synth_cells,98112
dmt_ec,timed_endpoints,41100
dmt_ec,wire_length_um,3.1951e+06
