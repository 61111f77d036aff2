name,figure,value
dmt_ec,bench_cycles,279003
dmt_ec,bench_replica_cycles,35328
dmt_ec,bench_replica_latency_cycles,7835
dmt_ec,bench_rx_latency_qtr_cycles,3
dmt_ec,cell_area_um2,1.03699e+06
dmt_ec,core_area_um2,3.77663e+06
dmt_ec,die_area_um2,3.86233e+06
dmt_ec,excepted_endpoints,36
dmt_ec,exceptions,7
dmt_ec,hold_slack_ns,0.012169
dmt_ec,max_delays_ns,7.0765
dmt_ec,multicycles,3
dmt_ec,outline_aspect,1.38991
dmt_ec,period_ns,7.0765
dmt_ec,power_mw,39.5497
dmt_ec,setup_slack_ns,0.049614
dmt_ec,synth_cells,99585
dmt_ec,timed_endpoints,42543
dmt_ec,wire_length_um,3.70152e+06
dmt_ec_rev2,bench_cycles,278995
dmt_ec_rev2,bench_replica_cycles,35328
dmt_ec_rev2,bench_replica_latency_cycles,7835
dmt_ec_rev2,bench_rx_latency_qtr_cycles,3
dmt_ec_rev2,cell_area_um2,1.03184e+06
dmt_ec_rev2,core_area_um2,3.77663e+06
dmt_ec_rev2,die_area_um2,3.86233e+06
dmt_ec_rev2,excepted_endpoints,40
dmt_ec_rev2,exceptions,7
dmt_ec_rev2,hold_slack_ns,0.010732
dmt_ec_rev2,max_delays_ns,7.0765
dmt_ec_rev2,multicycles,3
dmt_ec_rev2,outline_aspect,1.38991
dmt_ec_rev2,period_ns,7.0765
dmt_ec_rev2,power_mw,38.6035
dmt_ec_rev2,setup_slack_ns,0.078968
dmt_ec_rev2,synth_cells,99293
dmt_ec_rev2,timed_endpoints,43212
dmt_ec_rev2,wire_length_um,3.5754e+06
