# Floorplan of the wide-bank derivative (specification, Wide-bank
# derivative). The base's arrangement, with its four corner-turn halves and
# two channels replaced by two banks that face one channel. Every macro and
# region is found by query.

# outline, the base's core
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
set b0 [flow::find_macro fakeram7_256x256 u_corner_turn.u_ct_b0]
set b1 [flow::find_macro fakeram7_256x256 u_corner_turn.u_ct_b1]
set doppler [flow::find_macro fakeram7_64x256 u_doppler_store.u_doppler]
set map [flow::find_macro fakeram_256x64 u_power.u_map]

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [flow::um [$master getWidth]] [flow::um [$master getHeight]]]
}
lassign [size_of $b0] bank_width bank_height
lassign [size_of $clutter] clutter_width clutter_height
lassign [size_of $doppler] doppler_width doppler_height
lassign [size_of $map] map_width map_height

# south band
# The base's rule for the three logic gaps: ingest takes a quarter of the
# free width, the Doppler store's registers three eighths and the power unit
# the rest. The banks keep their pins' heights, MY turning b0's pins east and
# R0 leaving b1's west, so bit i of both banks lies on one M4 track.
set fixed_width [expr {$clutter_width + 2 * $bank_width + $design(bank_channel) + $doppler_width + $map_width}]
set free_width [expr {$core_width - $fixed_width}]
set ingest_gap [flow::snap_up [expr {0.25 * $free_width}] 0.054]
set doppler_gap [flow::snap_up [expr {0.375 * $free_width}] 0.054]
if {$doppler_gap < $design(channel)} {
  flow::fail [format "core width %.2f um leaves %.2f um for the logic gaps on the south edge" $core_width $free_width]
}

flow::place_macro_at $clutter 0 0 MY
set x [expr {$clutter_width + $ingest_gap}]
flow::place_macro_at $b0 $x 0 MY
set x [expr {$x + $bank_width + $design(bank_channel)}]
flow::place_macro_at $b1 $x 0 R0
set bank_east [expr {$x + $bank_width}]

# The Doppler store is not rotated, as in the base. MX puts its read pins at
# the top, level with the top of the banks and next to the broadcast stage.
set x [expr {$bank_east + $doppler_gap}]
flow::place_macro_at $doppler $x [expr {$bank_height - $doppler_height}] MX
flow::place_macro_at $map [expr {$core_width - $map_width}] 0 R0
set power_gap [expr {$core_width - $map_width - $x - $doppler_width}]
puts [format "floorplan: ingest gap %.3f um, channel %.3f um, Doppler gap %.3f um, power gap %.3f um" \
  $ingest_gap $design(bank_channel) $doppler_gap $power_gap]

foreach inst [list $clutter $b0 $b1 $doppler $map] {
  flow::add_keepout $inst $design(keepout)
}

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

# pins of the 1.12 GHz macro
# The pin placer orders each edge by the netlist, so the derivative's own
# netlist would move most pins. Every signal pin is put on the layer and box
# that it has in the base's floorplan, because the derivative is a drop-in
# for it.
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
