name,figure,value
lane_bank,bench_columns,4
lane_bank,bench_cycles,64737
lane_bank,bench_downproj_cycles,4096
lane_bank,bench_hit_latency_cycles,9
lane_bank,cell_area_um2,5306.08
lane_bank,core_area_um2,15311.8
lane_bank,die_area_um2,15854.6
lane_bank,excepted_endpoints,0
lane_bank,exceptions,2
lane_bank,hold_slack_ns,-0.004076
lane_bank,period_ns,1.176
lane_bank,power_mw,39.3597
lane_bank,setup_slack_ns,0.060089
lane_bank,synth_cells,32991
lane_bank,timed_endpoints,27184
lane_bank,wire_length_um,160227
