# timing repair on the standing tree, at both corners
# The hold margin covers the change from the router's wire estimate to
# extraction, which took up to 2.6 ps from internal hold paths between the
# last repair and sign-off in release 1.0. The input ports carry their own
# margin in the constraints. Setup repair runs first, because hold repair
# may not break setup.
set repair_setup_margin 10
set repair_hold_margin 4

estimate_parasitics $repair_parasitics
repair_design
repair_timing -setup -setup_margin $repair_setup_margin

# The SRAM inputs need 50 ps of hold, which took four or five small buffers
# each in release 1.0. The two slowest of the kit's delay cells, which the
# platform bars with its other fractional sizes, do that in one or two and
# are allowed for hold repair alone. Given the smaller ones too, the repair
# strung four or five of those instead.
set delay_cells [get_lib_cells {*/HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells

# A level can limit the repair on global routes to the ends that miss a
# margin of its own, with the option that the hook route_hold_repair gives.
# Without it the repair also padded ends that already met the margin, and on
# the layouts of the mended RTL it took 969 hold buffers for two missing ends
# in the fast grade and 688 for three in the square derivative. Such a
# margin has to cover the whole change to extraction, which padding used to
# hide. A scan input of the square derivative lost 8.3 ps from its estimate
# on global routes to its extracted slack at FF, and kept 0.1 ps over its
# port margin at a repair margin of 4 ps and -0.1 ps at 8 ps.
set hold_repair_options {}
if {$repair_parasitics eq "-global_routing" && [info exists design(route_hold_missed_margin)]} {
  set repair_hold_margin $design(route_hold_missed_margin)
  flow::hook route_hold_repair
}
repair_timing -hold -hold_margin $repair_hold_margin {*}$hold_repair_options
set_dont_use $delay_cells
detailed_placement
