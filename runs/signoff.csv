name,figure,value
cowes_gemv,bench_columns,4
cowes_gemv,bench_cycles,64737
cowes_gemv,bench_downproj_cycles,4096
cowes_gemv,bench_hit_latency_cycles,9
cowes_gemv,cell_area_um2,9250.67
cowes_gemv,core_area_um2,184492
cowes_gemv,die_area_um2,186476
cowes_gemv,downproj_column_cycles,16384
cowes_gemv,excepted_endpoints,2734
cowes_gemv,exceptions,16
cowes_gemv,hold_slack_ns,-0.051125
cowes_gemv,max_delays_ns,16.176
cowes_gemv,period_ns,1.176
cowes_gemv,power_mw,329.093
cowes_gemv,setup_slack_ns,-0.251301
cowes_gemv,synth_cells,49325
cowes_gemv,timed_endpoints,45974
cowes_gemv,wire_length_um,1.32586e+06
lane_bank,bench_columns,4
lane_bank,bench_cycles,64737
lane_bank,bench_downproj_cycles,4096
lane_bank,bench_hit_latency_cycles,9
lane_bank,cell_area_um2,5491.53
lane_bank,core_area_um2,15311.8
lane_bank,die_area_um2,15854.6
lane_bank,excepted_endpoints,0
lane_bank,exceptions,2
lane_bank,hold_slack_ns,0.007057
lane_bank,period_ns,1.176
lane_bank,power_mw,39.5554
lane_bank,setup_slack_ns,0.046216
lane_bank,synth_cells,33122
lane_bank,timed_endpoints,27580
lane_bank,wire_length_um,165089
