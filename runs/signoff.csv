name,figure,value
dmt_ec,bench_cycles,278989
dmt_ec,bench_replica_cycles,35328
dmt_ec,bench_replica_latency_cycles,7835
dmt_ec,bench_rx_latency_qtr_cycles,3
dmt_ec,cell_area_um2,1.04482e+06
dmt_ec,core_area_um2,3.77663e+06
dmt_ec,die_area_um2,3.86233e+06
dmt_ec,excepted_endpoints,38
dmt_ec,exceptions,7
dmt_ec,hold_slack_ns,0.050775
dmt_ec,max_delays_ns,7.0765
dmt_ec,multicycles,3
dmt_ec,outline_aspect,1.38991
dmt_ec,period_ns,7.0765
dmt_ec,power_mw,60.884
dmt_ec,setup_slack_ns,0.037757
dmt_ec,synth_cells,100077
dmt_ec,timed_endpoints,43162
dmt_ec,wire_length_um,3.68696e+06
