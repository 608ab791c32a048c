source [file join [file dirname [info script]] .. albion_ade setup.tcl]

# route
# The hold repair on global routes mends only the ends that miss its own
# margin of 12 ps. Padding the others as well took 969 hold buffers on the
# layout of the mended RTL and put the grade at 2,045 in all, over the ceiling
# of 2,000.
set design(route_hold_missed_margin) 12
