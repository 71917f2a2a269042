name,figure,value
pte_lane,bench_lane_rate_mbps,8100.4
pte_lane,bench_traffic_end_ns,5187.7
pte_lane,bench_traffic_start_ns,1053.5
pte_lane,cell_area_um2,2565.54
pte_lane,core_area_um2,4034.48
pte_lane,die_area_um2,4314.6
pte_lane,excepted_endpoints,520
pte_lane,exceptions,16
pte_lane,hold_slack_ns,0.018116
pte_lane,max_delays_ns,11.588
pte_lane,period_ns,0.888
pte_lane,power_mw,3.30946
pte_lane,setup_slack_ns,0.14913
pte_lane,synth_cells,11023
pte_lane,timed_endpoints,17910
pte_lane,wire_length_um,77429.3
pte_lane_1200,bench_lane_rate_mbps,8100.4
pte_lane_1200,bench_traffic_end_ns,5133.3
pte_lane_1200,bench_traffic_start_ns,996.6
pte_lane_1200,cell_area_um2,2565.54
pte_lane_1200,core_area_um2,4034.48
pte_lane_1200,die_area_um2,4314.6
pte_lane_1200,excepted_endpoints,520
pte_lane_1200,exceptions,16
pte_lane_1200,hold_slack_ns,0.018116
pte_lane_1200,max_delays_ns,11.478
pte_lane_1200,period_ns,0.833
pte_lane_1200,power_mw,3.45369
pte_lane_1200,setup_slack_ns,0.11613
pte_lane_1200,synth_cells,11023
pte_lane_1200,timed_endpoints,17910
pte_lane_1200,wire_length_um,77429.3
pte_top,bench_lane_rate_mbps,8100.4
pte_top,cell_area_um2,4724.77
pte_top,core_area_um2,69402
pte_top,die_area_um2,71033.8
pte_top,die_aspect_ratio,5.91133
pte_top,excepted_endpoints,316
pte_top,exceptions,22
pte_top,hold_slack_ns,0.018984
pte_top,max_delays_ns,4.888
pte_top,period_ns,0.888
pte_top,power_mw,107.055
pte_top,setup_slack_ns,0.013969
pte_top,synth_cells,18356
pte_top,timed_endpoints,21366
pte_top,wire_length_um,388757
pte_top_1200,bench_lane_rate_mbps,8100.4
pte_top_1200,cell_area_um2,4866.85
pte_top_1200,core_area_um2,69402
pte_top_1200,die_area_um2,71033.8
pte_top_1200,excepted_endpoints,316
pte_top_1200,exceptions,22
pte_top_1200,hold_slack_ns,0.009548
pte_top_1200,max_delays_ns,4.833
pte_top_1200,period_ns,0.833
pte_top_1200,power_mw,105.662
pte_top_1200,setup_slack_ns,0.008292
pte_top_1200,synth_cells,18459
pte_top_1200,timed_endpoints,21380
pte_top_1200,wire_length_um,401971
pte_top_1200_1_4,bench_lane_rate_mbps,8100.4
pte_top_1200_1_4,cell_area_um2,4750.72
pte_top_1200_1_4,core_area_um2,69402
pte_top_1200_1_4,die_area_um2,71033.8
pte_top_1200_1_4,excepted_endpoints,316
pte_top_1200_1_4,exceptions,22
pte_top_1200_1_4,hold_slack_ns,0.011305
pte_top_1200_1_4,max_delays_ns,4.833
pte_top_1200_1_4,period_ns,0.833
pte_top_1200_1_4,power_mw,105.496
pte_top_1200_1_4,setup_slack_ns,0.014934
pte_top_1200_1_4,synth_cells,17551
pte_top_1200_1_4,timed_endpoints,21384
pte_top_1200_1_4,wire_length_um,390967
pte_top_1_4,bench_lane_rate_mbps,8100.4
pte_top_1_4,cell_area_um2,4948.76
pte_top_1_4,core_area_um2,69402
pte_top_1_4,die_area_um2,71033.8
pte_top_1_4,die_aspect_ratio,5.91133
pte_top_1_4,excepted_endpoints,316
pte_top_1_4,exceptions,22
pte_top_1_4,hold_slack_ns,0.007908
pte_top_1_4,max_delays_ns,4.888
pte_top_1_4,period_ns,0.888
pte_top_1_4,power_mw,101.072
pte_top_1_4,setup_slack_ns,0.032066
pte_top_1_4,synth_cells,18253
pte_top_1_4,timed_endpoints,21386
pte_top_1_4,wire_length_um,401454
pte_top_eco,bench_lane_rate_mbps,8100.4
pte_top_eco,cell_area_um2,4725.61
pte_top_eco,core_area_um2,69402
pte_top_eco,die_area_um2,71033.8
pte_top_eco,die_aspect_ratio,5.91133
pte_top_eco,excepted_endpoints,316
pte_top_eco,exceptions,22
pte_top_eco,hold_slack_ns,0.019191
pte_top_eco,max_delays_ns,4.888
pte_top_eco,period_ns,0.888
pte_top_eco,power_mw,101.165
pte_top_eco,setup_slack_ns,0.014257
pte_top_eco,synth_cells,18321
pte_top_eco,timed_endpoints,21382
pte_top_eco,wire_length_um,388929
pte_top_metal,bench_lane_rate_mbps,8100.4
pte_top_metal,cell_area_um2,4806.82
pte_top_metal,core_area_um2,69402
pte_top_metal,die_area_um2,71033.8
pte_top_metal,die_aspect_ratio,5.91133
pte_top_metal,excepted_endpoints,316
pte_top_metal,exceptions,22
pte_top_metal,hold_slack_ns,0.01308
pte_top_metal,max_delays_ns,4.888
pte_top_metal,period_ns,0.888
pte_top_metal,power_mw,101.111
pte_top_metal,setup_slack_ns,0.051775
pte_top_metal,synth_cells,18343
pte_top_metal,timed_endpoints,21382
pte_top_metal,wire_length_um,396397
pte_top_spare,bench_lane_rate_mbps,8100.4
pte_top_spare,cell_area_um2,4806.82
pte_top_spare,core_area_um2,69402
pte_top_spare,die_area_um2,71033.8
pte_top_spare,die_aspect_ratio,5.91133
pte_top_spare,excepted_endpoints,316
pte_top_spare,exceptions,22
pte_top_spare,hold_slack_ns,0.018017
pte_top_spare,max_delays_ns,4.888
pte_top_spare,period_ns,0.888
pte_top_spare,power_mw,101.109
pte_top_spare,setup_slack_ns,0.055561
pte_top_spare,synth_cells,18321
pte_top_spare,timed_endpoints,21382
pte_top_spare,wire_length_um,394860
