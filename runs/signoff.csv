name,figure,value
lane_bank,bench_columns,4
lane_bank,bench_cycles,64737
lane_bank,bench_downproj_cycles,4096
lane_bank,bench_hit_latency_cycles,9
lane_bank,cell_area_um2,5462.97
lane_bank,core_area_um2,15311.8
lane_bank,die_area_um2,15854.6
lane_bank,excepted_endpoints,0
lane_bank,exceptions,2
lane_bank,hold_slack_ns,0.009943
lane_bank,period_ns,1.176
lane_bank,power_mw,39.5585
lane_bank,setup_slack_ns,0.035653
lane_bank,synth_cells,33200
lane_bank,timed_endpoints,27568
lane_bank,wire_length_um,166835
