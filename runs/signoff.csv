name,figure,value
albion_ade,bench_cube_cycles,57632
albion_ade,bench_hop32_cube_cycles,81444
albion_ade,bench_lanes,5
albion_ade,bench_steady_from_ns,129096
albion_ade,bench_steady_to_ns,180554
albion_ade,cell_area_um2,7669.5
albion_ade,core_area_um2,27629.7
albion_ade,cube_lane_cycles,288160
albion_ade,die_area_um2,29113.3
albion_ade,excepted_endpoints,32560
albion_ade,exceptions,27
albion_ade,hold_slack_ns,0.010242
albion_ade,max_delays_ns,10.8929
albion_ade,period_ns,0.892857
albion_ade,power_mw,69.6532
albion_ade,setup_slack_ns,0.032048
albion_ade,synth_cells,42645
albion_ade,timed_endpoints,74847
albion_ade,wire_length_um,280749
albion_ade_fast,bench_cube_cycles,57632
albion_ade_fast,bench_hop32_cube_cycles,81444
albion_ade_fast,bench_lanes,5
albion_ade_fast,bench_steady_from_ns,113015
albion_ade_fast,bench_steady_to_ns,158040
albion_ade_fast,cell_area_um2,8580.71
albion_ade_fast,core_area_um2,27629.7
albion_ade_fast,cube_lane_cycles,288160
albion_ade_fast,die_area_um2,29113.3
albion_ade_fast,excepted_endpoints,36839
albion_ade_fast,exceptions,27
albion_ade_fast,hold_slack_ns,0.010378
albion_ade_fast,max_delays_ns,10.7812
albion_ade_fast,period_ns,0.78125
albion_ade_fast,power_mw,83.4043
albion_ade_fast,setup_slack_ns,0.028861
albion_ade_fast,synth_cells,46739
albion_ade_fast,timed_endpoints,84549
albion_ade_fast,wire_length_um,296836
albion_ade_sat,bench_cube_cycles,57632
albion_ade_sat,bench_hop32_cube_cycles,81444
albion_ade_sat,bench_lanes,5
albion_ade_sat,bench_steady_from_ns,129096
albion_ade_sat,bench_steady_to_ns,180554
albion_ade_sat,cell_area_um2,7669.5
albion_ade_sat,core_area_um2,27629.7
albion_ade_sat,cube_lane_cycles,288160
albion_ade_sat,die_area_um2,29113.3
albion_ade_sat,excepted_endpoints,32572
albion_ade_sat,exceptions,27
albion_ade_sat,hold_slack_ns,0.010242
albion_ade_sat,max_delays_ns,10.8929
albion_ade_sat,period_ns,0.892857
albion_ade_sat,power_mw,69.6593
albion_ade_sat,setup_slack_ns,0.032048
albion_ade_sat,synth_cells,42652
albion_ade_sat,timed_endpoints,74874
albion_ade_sat,wire_length_um,282297
albion_ade_square,bench_cube_cycles,57632
albion_ade_square,bench_hop32_cube_cycles,81444
albion_ade_square,bench_lanes,5
albion_ade_square,bench_steady_from_ns,129096
albion_ade_square,bench_steady_to_ns,180554
albion_ade_square,cell_area_um2,7649.24
albion_ade_square,core_area_um2,24186.5
albion_ade_square,cube_lane_cycles,288160
albion_ade_square,die_area_um2,25548.8
albion_ade_square,excepted_endpoints,32509
albion_ade_square,exceptions,27
albion_ade_square,hold_slack_ns,0.008066
albion_ade_square,max_delays_ns,10.8929
albion_ade_square,period_ns,0.892857
albion_ade_square,power_mw,69.6816
albion_ade_square,setup_slack_ns,0.028501
albion_ade_square,synth_cells,42652
albion_ade_square,timed_endpoints,74787
albion_ade_square,wire_length_um,294109
albion_ade_wide,bench_cube_cycles,57632
albion_ade_wide,bench_hop32_cube_cycles,81444
albion_ade_wide,bench_lanes,5
albion_ade_wide,bench_steady_from_ns,129096
albion_ade_wide,bench_steady_to_ns,180554
albion_ade_wide,cell_area_um2,7621.94
albion_ade_wide,core_area_um2,27629.7
albion_ade_wide,cube_lane_cycles,288160
albion_ade_wide,die_area_um2,29113.3
albion_ade_wide,excepted_endpoints,32513
albion_ade_wide,exceptions,27
albion_ade_wide,hold_slack_ns,0.00926
albion_ade_wide,max_delays_ns,10.8929
albion_ade_wide,period_ns,0.892857
albion_ade_wide,power_mw,63.1645
albion_ade_wide,setup_slack_ns,0.032394
albion_ade_wide,synth_cells,43161
albion_ade_wide,timed_endpoints,74683
albion_ade_wide,wire_length_um,285894
