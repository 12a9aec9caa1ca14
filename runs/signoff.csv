name,figure,value
divot_me,bench_cycles,13808
divot_me,bench_cycles_per_block,16
divot_me,bench_result_latency,17
divot_me,bench_row_turn_stall,0
divot_me,cell_area_um2,9820.72
divot_me,core_area_um2,70598
divot_me,die_area_um2,250018
divot_me,excepted_endpoints,355
divot_me,exceptions,17
divot_me,hold_slack_ns,0.005355
divot_me,max_delays_ns,10.709
divot_me,period_ns,0.709
divot_me,power_mw,578.722
divot_me,setup_slack_ns,0.018796
divot_me,synth_cells,38436
divot_me,timed_endpoints,48764
divot_me,wire_length_um,1.61014e+06
divot_me_revb,bench_cycles,13808
divot_me_revb,bench_cycles_per_block,16
divot_me_revb,bench_result_latency,17
divot_me_revb,bench_row_turn_stall,0
divot_me_revb,cell_area_um2,9811.63
divot_me_revb,core_area_um2,70598
divot_me_revb,die_area_um2,250018
divot_me_revb,eco_cells_added_or_moved,1071
divot_me_revb,excepted_endpoints,350
divot_me_revb,exceptions,16
divot_me_revb,hold_slack_ns,0.001113
divot_me_revb,max_delays_ns,0.709
divot_me_revb,period_ns,0.709
divot_me_revb,power_mw,558.301
divot_me_revb,setup_slack_ns,0.015044
divot_me_revb,synth_cells,37682
divot_me_revb,timed_endpoints,48660
divot_me_revb,wire_length_um,1.57897e+06
divot_tile,bench_cycles,13808
divot_tile,bench_cycles_per_block,16
divot_tile,bench_result_latency,17
divot_tile,bench_row_turn_stall,0
divot_tile,cell_area_um2,7096.65
divot_tile,core_area_um2,21142.2
divot_tile,die_area_um2,21275.1
divot_tile,excepted_endpoints,0
divot_tile,exceptions,2
divot_tile,hold_slack_ns,0.011534
divot_tile,period_ns,0.709
divot_tile,power_mw,64.4913
divot_tile,setup_slack_ns,0.057339
divot_tile,synth_cells,33911
divot_tile,timed_endpoints,33708
divot_tile,wire_length_um,397163
