source [file join [file dirname [info script]] .. albion_ade setup.tcl]

# Wide-bank derivative: the 1.12 GHz design of the metal-only change with the
# corner turn on two 256x256 macros, one a bank, as a drop-in on the base's
# outline, pins and M7 reservation (specification, Wide-bank derivative).

# views
set design(macros) {fakeregfile_128x64 fakeram7_256x256 fakeram7_64x256 fakeram_256x64}
set design(lefs) [string map {fakeram_256x128 fakeram7_256x256} $design(lefs)]
set design(libs) [string map {fakeram_256x128 fakeram7_256x256} $design(libs)]

# floorplan
# The core is the base's. Both banks face one channel that holds what the
# base's two channels held, so it is twice their width.
set design(bank_channel) 28.08
set design(banks) {
  b0 fakeram7_256x256 u_corner_turn.u_ct_b0
  b1 fakeram7_256x256 u_corner_turn.u_ct_b1
}
set design(bank_channels) {A b0 b1}
set design(macro_orients) {
  clutter MY b0 MY b1 R0 doppler MX map R0
}

# The rd_out pins of a bank lie 144 nm apart, so a row of the channel holds up
# to two read staging bits, one in each column either side of its middle.
set design(staging_columns) {-1.62 1.62}
