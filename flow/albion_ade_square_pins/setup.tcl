source [file join [file dirname [info script]] .. albion_ade setup.tcl]

# Settings of the square derivative as released in 1.6, kept to fix its pins.
# The derivative copies every signal pin from this level's floorplan, so
# nothing here may change.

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
