name,figure,value
pte_lane,bench_lane_rate_mbps,8100.4
pte_lane,cell_area_um2,2682.59
pte_lane,core_area_um2,4075.9
pte_lane,die_area_um2,4363.2
pte_lane,excepted_endpoints,520
pte_lane,exceptions,16
pte_lane,hold_slack_ns,0.017169
pte_lane,max_delays_ns,11.588
pte_lane,period_ns,0.888
pte_lane,power_mw,2.27324
pte_lane,setup_slack_ns,0.144838
pte_lane,synth_cells,11571
pte_lane,timed_endpoints,17862
pte_lane,wire_length_um,79750.9
pte_top,bench_lane_rate_mbps,8100.4
pte_top,cell_area_um2,4716.06
pte_top,core_area_um2,71707.4
pte_top,die_area_um2,73523.3
pte_top,excepted_endpoints,316
pte_top,exceptions,22
pte_top,hold_slack_ns,-0.517497
pte_top,max_delays_ns,4.888
pte_top,period_ns,0.888
pte_top,power_mw,80.2286
pte_top,setup_slack_ns,0.062815
pte_top,synth_cells,18735
pte_top,timed_endpoints,21616
pte_top,wire_length_um,405597
