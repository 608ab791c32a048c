set design(top) albion_ade
set design(netlist) [flow::env FLOW_NETLIST]
set design(sdc) [flow::env FLOW_SDC]
set design(build) [flow::env FLOW_BUILD]
set design(platform) [flow::env PLATFORM_DIR]
set design(threads) [flow::env FLOW_THREADS 4]

# views
set design(site) asap7sc7p5t
set design(vts) {L R SL}
set design(macros) {fakeregfile_128x64 fakeram_256x128 fakeram7_64x256 fakeram_256x64}

set design(lefs) [list $design(platform)/lef/asap7_tech_1x_201209.lef]
foreach vt $design(vts) {
  lappend design(lefs) $design(platform)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $design(macros) {
  lappend design(lefs) $design(platform)/lef/$macro.lef
}

set design(libs) {}
foreach vt $design(vts) {
  set lib $design(platform)/lib/NLDM/asap7sc7p5t
  lappend design(libs) \
    ${lib}_AO_${vt}VT_SS_nldm_211120.lib.gz \
    ${lib}_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    ${lib}_OA_${vt}VT_SS_nldm_211120.lib.gz \
    ${lib}_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    ${lib}_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro $design(macros) {
  lappend design(libs) $design(platform)/lib/NLDM/$macro.lib
}

# floorplan
set design(utilization) 0.53
set design(aspect) 1.5
# outline fixed at RTL freeze: 6,359 um2 of cells and 8,157 um2 of macros
# at 52.5%, 3:2 snapped to the 1.08 um grid
set design(core_size) {203.04 136.08}
set design(core_margin) 2.16
set design(keepout) 1.08
set design(channel) 14.04
set design(tap) TAPCELL_ASAP7_75t_L
set design(tap_distance) 25
set design(supplies) {VDD VSS}

# The floorplan check holds the core to the aspect and starting utilization
# within these tolerances.
set design(aspect_tolerance) 0.05
set design(utilization_tolerance) 0.01

# macro orientations, and where the Doppler store stands: beside the banks,
# its top level with theirs (beside_banks), or on the east edge above them
# (east_edge)
set design(macro_orients) {
  clutter MY b0h0 MY b1h0 R0 b0h1 MY b1h1 R0 doppler MX map R0
}
set design(doppler_place) beside_banks

# corner-turn banks, and the channels between them as label, west bank and
# east bank
set design(banks) {
  b0h0 fakeram_256x128 u_corner_turn.u_ct_b0h0
  b1h0 fakeram_256x128 u_corner_turn.u_ct_b1h0
  b0h1 fakeram_256x128 u_corner_turn.u_ct_b0h1
  b1h1 fakeram_256x128 u_corner_turn.u_ct_b1h1
}
set design(bank_channels) {A b0h0 b1h0 B b0h1 b1h1}
set design(bank_channel) $design(channel)

# read staging columns, as offsets from the middle of their channel (um)
set design(staging_columns) {0}

# pins by side, and the layer of each side
set design(pin_sides) {
  west {clk rst_n csi_*}
  east {det_* ring_clk ring_rst_n ring_in_* ring_out_*}
  south {scan_en test_mode scan_in* scan_out*}
}
set design(pin_layers) {west M4 east M4 south M5}

# The lanes span the core from its west edge to the east side of the Doppler
# store (doppler_east) or to the west side of the store's pin channel
# (pin_channel).
set design(lanes_east) doppler_east

# spare grid, columns and rows at 27 um about the middle of the core
set design(spare_grid) {8 6}

# options of the grid's build
set design(pdngen_options) {}

# M8 and M9 have no values in the platform's RC file. They get M7's sheet
# resistance at their 40 nm minimum width, so that grid analysis can run.
set design(upper_layer_rc) {M8 0.01 M9 0.01}

# scan
set design(scan_flops) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set design(scan_enable) scan_en
set design(flops) DFF*
set design(scan_exempt) {DFFASRHQN* u_core_reset.* DFFASRHQN* u_ring_reset.*}

# spare cells, named spare_NN_KIND_K
set design(spares) spare_*

# placement
set design(signal_layers) M2-M7
set design(clock_layers) M4-M7
set design(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set design(place_density) 0.62
