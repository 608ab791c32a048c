name,figure,value
albion_ade,bench_cube_cycles,57632
albion_ade,bench_hop32_cube_cycles,81444
albion_ade,bench_lanes,5
albion_ade,bench_steady_from_ns,129096
albion_ade,bench_steady_to_ns,180554
albion_ade,cell_area_um2,7680.12
albion_ade,core_area_um2,27629.7
albion_ade,cube_lane_cycles,288160
albion_ade,die_area_um2,29113.3
albion_ade,excepted_endpoints,32546
albion_ade,exceptions,27
albion_ade,hold_slack_ns,0.010333
albion_ade,max_delays_ns,10.8929
albion_ade,period_ns,0.892857
albion_ade,power_mw,69.7097
albion_ade,setup_slack_ns,0.034375
albion_ade,synth_cells,42761
albion_ade,timed_endpoints,74825
albion_ade,wire_length_um,290849
albion_ade_fast,bench_cube_cycles,57632
albion_ade_fast,bench_hop32_cube_cycles,81444
albion_ade_fast,bench_lanes,5
albion_ade_fast,bench_steady_from_ns,113015
albion_ade_fast,bench_steady_to_ns,158040
albion_ade_fast,cell_area_um2,8548.39
albion_ade_fast,core_area_um2,27629.7
albion_ade_fast,cube_lane_cycles,288160
albion_ade_fast,die_area_um2,29113.3
albion_ade_fast,excepted_endpoints,36855
albion_ade_fast,exceptions,27
albion_ade_fast,hold_slack_ns,0.008729
albion_ade_fast,max_delays_ns,10.7812
albion_ade_fast,period_ns,0.78125
albion_ade_fast,power_mw,83.4824
albion_ade_fast,setup_slack_ns,0.027182
albion_ade_fast,synth_cells,46770
albion_ade_fast,timed_endpoints,84591
albion_ade_fast,wire_length_um,302224
albion_ade_sat,bench_cube_cycles,57632
albion_ade_sat,bench_hop32_cube_cycles,81444
albion_ade_sat,bench_lanes,5
albion_ade_sat,bench_steady_from_ns,129096
albion_ade_sat,bench_steady_to_ns,180554
albion_ade_sat,cell_area_um2,7680.12
albion_ade_sat,core_area_um2,27629.7
albion_ade_sat,cube_lane_cycles,288160
albion_ade_sat,die_area_um2,29113.3
albion_ade_sat,excepted_endpoints,32558
albion_ade_sat,exceptions,27
albion_ade_sat,hold_slack_ns,0.010333
albion_ade_sat,max_delays_ns,10.8929
albion_ade_sat,period_ns,0.892857
albion_ade_sat,power_mw,69.7172
albion_ade_sat,setup_slack_ns,0.03429
albion_ade_sat,synth_cells,43232
albion_ade_sat,timed_endpoints,74852
albion_ade_sat,wire_length_um,292115
albion_ade_square,bench_cube_cycles,57632
albion_ade_square,bench_hop32_cube_cycles,81444
albion_ade_square,bench_lanes,5
albion_ade_square,bench_steady_from_ns,129096
albion_ade_square,bench_steady_to_ns,180554
albion_ade_square,cell_area_um2,7664.27
albion_ade_square,core_area_um2,24186.5
albion_ade_square,cube_lane_cycles,288160
albion_ade_square,die_area_um2,25548.8
albion_ade_square,excepted_endpoints,32504
albion_ade_square,exceptions,27
albion_ade_square,hold_slack_ns,0.001269
albion_ade_square,max_delays_ns,10.8929
albion_ade_square,period_ns,0.892857
albion_ade_square,power_mw,69.8654
albion_ade_square,setup_slack_ns,0.031247
albion_ade_square,synth_cells,43232
albion_ade_square,timed_endpoints,74780
albion_ade_square,wire_length_um,304331
albion_ade_wide,bench_cube_cycles,57632
albion_ade_wide,bench_hop32_cube_cycles,81444
albion_ade_wide,bench_lanes,5
albion_ade_wide,bench_steady_from_ns,129096
albion_ade_wide,bench_steady_to_ns,180554
albion_ade_wide,cell_area_um2,7540.37
albion_ade_wide,core_area_um2,27629.7
albion_ade_wide,cube_lane_cycles,288160
albion_ade_wide,die_area_um2,29113.3
albion_ade_wide,excepted_endpoints,32490
albion_ade_wide,exceptions,27
albion_ade_wide,hold_slack_ns,0.009023
albion_ade_wide,max_delays_ns,10.8929
albion_ade_wide,period_ns,0.892857
albion_ade_wide,power_mw,63.1833
albion_ade_wide,setup_slack_ns,0.035959
albion_ade_wide,synth_cells,41578
albion_ade_wide,timed_endpoints,74643
albion_ade_wide,wire_length_um,284060
