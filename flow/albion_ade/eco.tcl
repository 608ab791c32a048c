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
repair_timing -hold -hold_margin $repair_hold_margin
set_dont_use $delay_cells
detailed_placement
