name,figure,value
lfa_lane,bench_cycles,3699
lfa_lane,bench_egress_bytes_per_cycle,19.69
lfa_lane,bench_raw_bytes_per_cycle,27
lfa_lane,bench_window_end_ns,3335.5
lfa_lane,bench_window_start_ns,732
lfa_lane,cell_area_um2,7662.37
lfa_lane,core_area_um2,36201.1
lfa_lane,die_area_um2,37873
lfa_lane,excepted_endpoints,0
lfa_lane,exceptions,2
lfa_lane,hold_slack_ns,0.010404
lfa_lane,lane_aspect,0.81175
lfa_lane,period_ns,0.9596
lfa_lane,power_mw,64.1914
lfa_lane,setup_slack_ns,0.019756
lfa_lane,synth_cells,48723
lfa_lane,timed_endpoints,37284
lfa_lane,wire_length_um,437144
lfa_packer,bench_cycles,3691
lfa_packer,bench_egress_bytes_per_cycle,19.68
lfa_packer,bench_raw_bytes_per_cycle,26.97
lfa_packer,bench_window_end_ns,3330.7
lfa_packer,bench_window_start_ns,722.4
lfa_packer,cell_area_um2,2321.08
lfa_packer,core_area_um2,3703.55
lfa_packer,die_area_um2,4363.27
lfa_packer,excepted_endpoints,0
lfa_packer,exceptions,2
lfa_packer,hold_slack_ns,0.006607
lfa_packer,period_ns,0.9596
lfa_packer,power_mw,6.1486
lfa_packer,setup_slack_ns,0.033239
lfa_packer,synth_cells,11734
lfa_packer,timed_endpoints,14260
lfa_packer,wire_length_um,115712
oxpecker_lfa,bench_cycles,3699
oxpecker_lfa,bench_egress_bytes_per_cycle,19.69
oxpecker_lfa,bench_raw_bytes_per_cycle,27
oxpecker_lfa,bench_window_end_ns,3335.5
oxpecker_lfa,bench_window_start_ns,732
oxpecker_lfa,cell_area_um2,3538.19
oxpecker_lfa,core_area_um2,195279
oxpecker_lfa,die_area_um2,196234
oxpecker_lfa,excepted_endpoints,320
oxpecker_lfa,exceptions,14
oxpecker_lfa,hold_slack_ns,0.004895
oxpecker_lfa,max_delays_ns,0.9596
oxpecker_lfa,period_ns,0.9596
oxpecker_lfa,power_mw,269.704
oxpecker_lfa,setup_slack_ns,0.012548
oxpecker_lfa,synth_cells,15141
oxpecker_lfa,timed_endpoints,27702
oxpecker_lfa,top_aspect,0.989933
oxpecker_lfa,wire_length_um,248667
