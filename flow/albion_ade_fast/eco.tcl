# timing repair on the standing tree, at both corners
# The grade repairs as the base does, except that on global routes its hold
# repair mends only the ends that miss the margin, with the option that the
# hook route_hold_repair gives. On the layout of the mended RTL the repair
# there padded ends that already met it as well, and took 969 hold buffers
# for two ends under the margin, which put the grade at 2,045 hold buffers
# against the ceiling of 2,000.
set repair_setup_margin 10
set repair_hold_margin 4

estimate_parasitics $repair_parasitics
repair_design
repair_timing -setup -setup_margin $repair_setup_margin

# The SRAM inputs need 50 ps of hold. The two slowest delay cells are
# allowed for hold repair alone, as in the base.
set hold_repair_options {}
if {$repair_parasitics eq "-global_routing"} {
  flow::hook route_hold_repair
}
set delay_cells [get_lib_cells {*/HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $repair_hold_margin {*}$hold_repair_options
set_dont_use $delay_cells
detailed_placement
