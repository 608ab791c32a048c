# The layout tool's hold repair also pads ends that already meet the margin,
# unless it is told to mend only the ends that miss it.
set hold_repair_options {-hold_missed_only}
