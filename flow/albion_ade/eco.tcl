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
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
