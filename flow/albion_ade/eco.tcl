# timing repair on the standing tree, at both corners
# The hold margin covers the input ports, whose budgets the flow and sign-off
# count from different reference registers. With 5 ps, one input path that
# the flow timed at +6.4 ps had no slack left at sign-off. Setup repair runs
# first, because hold repair may not break setup.
set repair_setup_margin 10
set repair_hold_margin 10

estimate_parasitics $repair_parasitics
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
