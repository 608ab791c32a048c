# Floorplan of the square derivative (specification, Square derivative). Data
# flows from the south edge to the north edge: the corner-turn banks along
# the south edge, the broadcast stage just north of them, the lanes above it,
# and the detection output and the ring node under their pins on the north
# edge. Every macro and every region is found by query.

# outline, set explicitly in the level's settings
lassign [flow::instance_area] cell_area macro_area
lassign $design(core_size) core_width core_height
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

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [flow::um [$master getWidth]] [flow::um [$master getHeight]]]
}
lassign [size_of $b0h0] bank_width bank_height
lassign [size_of $clutter] clutter_width clutter_height
lassign [size_of $doppler] doppler_width doppler_height
lassign [size_of $map] map_width map_height

# south band
# Every macro has its pins on the west edge of its view, and MY turns them
# east. West to east: the register file flush with the south-west corner, the
# ingest gap under the CSI pins, the banks as two mirrored pairs facing
# channels A and B, the power unit's gap in front of the map's pins, and the
# map flush with the south-east corner. Ingest takes a quarter of the free
# width, as in the base; the power unit and CFAR, the larger units, take the
# rest, with the rows above the map.
set fixed_width [expr {$clutter_width + 4 * $bank_width + 2 * $design(channel) + $map_width}]
set free_width [expr {$core_width - $fixed_width}]
set ingest_gap [flow::snap_up [expr {0.25 * $free_width}] 0.054]
set power_gap [expr {$free_width - $ingest_gap}]
if {$power_gap < $design(channel)} {
  flow::fail [format "core width %.2f um leaves %.2f um in front of the map's pins, less than a channel" \
    $core_width $power_gap]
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
flow::place_macro_at $map [expr {$core_width - $map_width}] 0 R0

# Doppler store
# It is not rotated: its 512 data pins lie 48 nm apart on M4, one per M4
# track, and turned by 90 degrees they would need wrong-way M4 or V4 cuts
# closer than the cut spacing. It stands flush with the east edge, wholly
# above the banks' keep-outs, so that its pin channel is clear of them.
# Unmirrored, its pins face west and its read pins lie at its bottom, level
# with the broadcast stage just north of the banks.
set doppler_x [expr {$core_width - $doppler_width}]
set doppler_y [expr {$bank_height + 2 * $design(keepout)}]
if {$doppler_y + $doppler_height > $core_height} {
  flow::fail "the Doppler store does not fit above the banks' keep-outs"
}
flow::place_macro_at $doppler $doppler_x $doppler_y R0

foreach inst [list $clutter $b0h0 $b1h0 $b0h1 $b1h1 $doppler $map] {
  flow::add_keepout $inst $design(keepout)
}

# The store's pin channel, a channel wide in front of its pins over its
# height, must hold no other macro or keep-out, and the lanes end at its west
# side.
set block [ord::get_db_block]
set box [$doppler getBBox]
set channel_box [list [expr {[$box xMin] - [flow::dbu $design(channel)]}] [$box yMin] [$box xMin] [$box yMax]]
foreach inst [list $clutter $b0h0 $b1h0 $b0h1 $b1h1 $map] {
  set other [$inst getBBox]
  set halo [flow::dbu $design(keepout)]
  if {[$other xMin] - $halo < [lindex $channel_box 2] && [lindex $channel_box 0] < [$other xMax] + $halo
      && [$other yMin] - $halo < [lindex $channel_box 3] && [lindex $channel_box 1] < [$other yMax] + $halo} {
    flow::fail "[$inst getName] or its keep-out lies in the Doppler store's pin channel"
  }
}
set core [$block getCoreArea]
set lanes_east [flow::um [expr {[lindex $channel_box 0] - [$core xMin]}]]
puts [format "floorplan: ingest gap %.3f um, power gap %.3f um, Doppler store at %.3f %.3f um, lanes end at %.3f um" \
  $ingest_gap $power_gap $doppler_x [flow::um [expr {[$box yMin] - [$core yMin]}]] $lanes_east]

# taps, with the tap cell also as endcap so that short rows beside macros are tapped
tapcell -distance $design(tap_distance) -tapcell_master $design(tap) -endcap_master $design(tap) \
  -halo_width_x $design(keepout) -halo_width_y $design(keepout)

source [file join [file dirname [info script]] .. albion_ade grid.tcl]

# M7 reservation
# The blockages are made after the grid, because pdngen drops every M7 strap
# that runs beside one. The straps keep to free tracks by pitch and offset.
set reserved [flow::reserve_tracks M7 3]
puts "floorplan: $reserved M7 tracks reserved"

set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)

# pins of the reference floorplan
# The pin ranges follow the register file, the ingest gap and the Doppler
# store, and the pin placer packs each group at the start of its range, so a
# change of the floorplan would move the pins. Every signal pin is put on the
# layer and box that it has in the reference floorplan, which is built from
# frozen settings in a folder of its own.
set block [ord::get_db_block]
set pin_def [flow::env FLOW_PIN_DEF]
set handle [open $pin_def]
set text [read $handle]
close $handle
if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> def_units] || $def_units != [$block getDbUnitsPerMicron]} {
  flow::fail "$pin_def has no units of [$block getDbUnitsPerMicron] a micron"
}
set start [string first "\nPINS " $text]
set end [string first "\nEND PINS" $text]
if {$start < 0 || $end < $start} {
  flow::fail "$pin_def has no PINS section"
}
set tech [ord::get_db_tech]
set moved 0
set pin_pattern {- (\S+) \+ NET \S+ [^;]*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
foreach {-> name layer_name x1 y1 x2 y2 x y} [regexp -all -inline -- $pin_pattern [string range $text $start $end]] {
  set bterm [$block findBTerm $name]
  set layer [$tech findLayer $layer_name]
  if {$bterm eq "NULL" || $layer eq "NULL"} {
    flow::fail "pin $name on $layer_name of $pin_def has no port or layer here"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $bpin setPlacementStatus PLACED
  incr moved
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$moved != $signal_ports} {
  flow::fail "$pin_def places $moved pins, the netlist has $signal_ports signal ports"
}
puts "floorplan: $moved pins placed as in [file tail $pin_def]"
