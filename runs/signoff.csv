name,figure,value
pte_lane,bench_lane_rate_mbps,8100.4
pte_lane,cell_area_um2,2572.31
pte_lane,core_area_um2,3991.86
pte_lane,die_area_um2,4276.8
pte_lane,excepted_endpoints,520
pte_lane,exceptions,16
pte_lane,hold_slack_ns,0.01109
pte_lane,max_delays_ns,11.588
pte_lane,period_ns,0.888
pte_lane,power_mw,2.03289
pte_lane,setup_slack_ns,0.158441
pte_lane,synth_cells,11048
pte_lane,timed_endpoints,17870
pte_lane,wire_length_um,77164.8
pte_top,bench_lane_rate_mbps,8100.4
pte_top,cell_area_um2,4655.55
pte_top,core_area_um2,70906.2
pte_top,die_area_um2,72719.7
pte_top,excepted_endpoints,316
pte_top,exceptions,22
pte_top,hold_slack_ns,0.011141
pte_top,max_delays_ns,4.888
pte_top,period_ns,0.888
pte_top,power_mw,96.7115
pte_top,setup_slack_ns,0.042558
pte_top,synth_cells,18641
pte_top,timed_endpoints,21626
pte_top,wire_length_um,414526
