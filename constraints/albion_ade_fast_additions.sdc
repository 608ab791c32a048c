
# fast grade
# In the layout stages the test controls' input delay counts from the mean arrival of the clk tree, which the
# crossing bound's -ignore_clock_latency keeps, so their paths into the ring domain had less than 200 ps left at
# 781.25 ps. There they get the seven core periods of their other paths. Sign-off holds them constant.
if {$layout_only} {
  # test controls into the ring domain, seven core periods in the layout stages
  set_max_delay 5468.75 -ignore_clock_latency -from $test_controls -to [get_clocks ring_clk]
}
