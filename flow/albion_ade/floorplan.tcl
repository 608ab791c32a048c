# outline
lassign [flow::instance_area] cell_area macro_area
if {[llength $design(core_size)] == 2} {
  lassign $design(core_size) core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $design(utilization)}]
  set core_width [flow::snap_up [expr {sqrt($core_area * $design(aspect))}] 1.08]
  set core_height [flow::snap_up [expr {$core_width / $design(aspect)}] 1.08]
}
set margin $design(core_margin)
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $design(site) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $design(platform)/openRoad/make_tracks.tcl

# macros
set clutter [flow::find_macro fakeregfile_128x64 u_ingest.u_clutter]
set b0h0 [flow::find_macro fakeram_256x128 u_corner_turn.u_ct_b0h0]
set b1h0 [flow::find_macro fakeram_256x128 u_corner_turn.u_ct_b1h0]
set b0h1 [flow::find_macro fakeram_256x128 u_corner_turn.u_ct_b0h1]
set b1h1 [flow::find_macro fakeram_256x128 u_corner_turn.u_ct_b1h1]
set doppler [flow::find_macro fakeram7_64x256 u_doppler_store.u_doppler]
set map [flow::find_macro fakeram_256x64 u_power.u_map]

set bank_width [flow::um [[$b0h0 getMaster] getWidth]]
set bank_height [flow::um [[$b0h0 getMaster] getHeight]]
set clutter_width [flow::um [[$clutter getMaster] getWidth]]
set clutter_height [flow::um [[$clutter getMaster] getHeight]]
set doppler_width [flow::um [[$doppler getMaster] getWidth]]
set doppler_height [flow::um [[$doppler getMaster] getHeight]]
set map_width [flow::um [[$map getMaster] getWidth]]
set map_height [flow::um [[$map getMaster] getHeight]]

# Every macro has its pins on the west edge of its view, and MY turns them
# east. The width left on the south edge goes to three logic gaps: ingest in
# front of the register file, the Doppler store's registers in front of its
# pins, and the power unit in front of the map. Ingest also has the west edge
# above the register file, so its gap takes the smallest share.
set fixed_width [expr {$clutter_width + 4 * $bank_width + 2 * $design(channel) + $doppler_width + $map_width}]
set free_width [expr {$core_width - $fixed_width}]
set ingest_gap [flow::snap_up [expr {0.25 * $free_width}] 0.054]
set doppler_gap [flow::snap_up [expr {0.375 * $free_width}] 0.054]
if {$doppler_gap < $design(channel)} {
  flow::fail [format "core width %.2f um leaves %.2f um for the logic gaps on the south edge" $core_width $free_width]
}

flow::place_macro_at $clutter 0 0 MY
set x [expr {$clutter_width + $ingest_gap}]
flow::place_macro_at $b0h0 $x 0 MY
set x [expr {$x + $bank_width + $design(channel)}]
flow::place_macro_at $b1h0 $x 0 R0
set x [expr {$x + $bank_width}]
flow::place_macro_at $b0h1 $x 0 MY
set x [expr {$x + $bank_width + $design(channel)}]
flow::place_macro_at $b1h1 $x 0 R0
set bank_east [expr {$x + $bank_width}]

# The Doppler store is not rotated. Its 512 data pins lie 48 nm apart on M4,
# one per M4 track, and turned by 90 degrees they would need wrong-way M4 or
# V4 cuts closer than the 34 nm cut spacing. MX puts its read pins at the top,
# level with the top of the bank and next to the broadcast stage.
set x [expr {$bank_east + $doppler_gap}]
flow::place_macro_at $doppler $x [expr {$bank_height - $doppler_height}] MX
flow::place_macro_at $map [expr {$core_width - $map_width}] 0 R0

foreach inst [list $clutter $b0h0 $b1h0 $b0h1 $b1h1 $doppler $map] {
  flow::add_keepout $inst $design(keepout)
}

# taps, with the tap cell also as endcap so that short rows beside macros are tapped
tapcell -distance $design(tap_distance) -tapcell_master $design(tap) -endcap_master $design(tap) \
  -halo_width_x $design(keepout) -halo_width_y $design(keepout)

source [file join [file dirname [info script]] grid.tcl]

# M7 reservation
# The blockages are made after the grid, because pdngen drops every M7 strap
# that runs beside one. The straps keep to free tracks by pitch and offset.
set reserved [flow::reserve_tracks M7 3]
puts "floorplan: $reserved M7 tracks reserved"

# pins
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
set top [expr {$core_height + 2 * $margin}]
set west_from [expr {$margin + $clutter_height + $design(keepout) + 2}]
set east_from [expr {$margin + $map_height + $design(keepout) + 2}]
set south_from [expr {$margin + $bank_east}]
set south_to [expr {$margin + $core_width - $map_width}]

set_io_pin_constraint -pin_names [get_ports {clk rst_n csi_*}] -region left:$west_from-$top
set_io_pin_constraint -pin_names [get_ports {det_* ring_clk ring_rst_n ring_in_* ring_out_*}] -region right:$east_from-$top
set_io_pin_constraint -pin_names [get_ports {scan_en test_mode scan_in* scan_out*}] -region bottom:$south_from-$south_to
place_pins -hor_layers M4 -ver_layers M5
