source [file join [file dirname [info script]] .. albion_ade setup.tcl]

# Square derivative: the 1.12 GHz netlist of the metal-only change on a
# square outline, with the PHY to the south and the host interconnect to the
# north (specification, Square derivative).

# outline: 6,359 um2 of cells and 8,157 um2 of macros at RTL freeze, at 60%,
# make 24,193 um2 of core. Its side of 155.54 um is set to 155.52 um, the
# nearest step of the 1.08 um grid (60.02%), not rounded up as in the base,
# which would give a core of 156.60 um and miss the die area goal.
set design(utilization) 0.60
set design(aspect) 1.0
set design(core_size) {155.52 155.52}
set design(aspect_tolerance) 0.005
set design(utilization_tolerance) 0.005

# No macro is rotated. The Doppler store stands flush with the east edge above
# the banks' keep-outs, its pins facing west.
set design(macro_orients) {
  clutter MY b0h0 MY b1h0 R0 b0h1 MY b1h1 R0 doppler R0 map R0
}
set design(doppler_place) east_edge

set design(pin_sides) {
  south {clk rst_n csi_*}
  north {det_* ring_clk ring_rst_n ring_in_* ring_out_*}
  west {scan_en test_mode scan_in* scan_out*}
}
set design(pin_layers) {south M5 north M5 west M4}

set design(lanes_east) pin_channel
set design(spare_grid) {6 6}
set design(pdngen_options) {-skip_trim}

# lanes in two tiers
# Three lanes share the band's width just above the broadcast stage, 36.08 um
# each, and two stand at the ends of the tier above, either side of the ring
# node under the ring pins (core x 54.3 to 66 um). The lower tier is 146 rows
# (39.42 um) tall, so that each lower lane keeps the 1,420 um2 that a lane had
# in one row of five. The upper tier takes the 26.16 um left, the west lane
# 54.3 um of it and the east lane the 56.27 um from the ring node to the
# Doppler store, over the top of its pin channel.
set design(lane_tiers) {{0 1 2} {3 4}}
set design(lane_tier_height) 39.42
set design(upper_lane_gap) {54.3 66.0}
set design(upper_lanes_east) doppler_west

# route
# The hold repair on global routes mends only the ends that miss its own
# margin of 12 ps. Padding the others as well took 688 hold buffers on the
# layout of the mended RTL and put the cell area without spares at 7,636.1
# um2, over 7,600 um2.
set design(route_hold_missed_margin) 12

# threshold swap
# Trials of the two tiers left 271 to 288 uW of leakage at SS with the
# spares, by small changes of the placement, with 2,000 or more SLVT cells
# above 32 ps of slack after the swap (134 uW in one trial). The second pass
# tries them one batch at a time (run record Square derivative, section
# Second revision).
set design(leakage_retry) {32 16}

# sequencer
# The registers behind ingest_hold, issue and ct_rd_req (specification,
# Square derivative) are fixed just above the first bank, from the west side
# of the ingest gap.
set design(sequencer_anchor) {8.64 {running beam tone hop_count hop_target drain bin group step slot}}
