set block [ord::get_db_block]
set row_height 0.27
flow::init_sites

foreach {key master name} $design(banks) {
  set banks($key) [flow::find_macro $master $name]
}
set doppler [flow::find_macro fakeram7_64x256 u_doppler_store.u_doppler]

# corner-turn read staging
# The bits are split evenly over the channels, in their order. Bit i of a
# channel sits in the row of rd_out[i] of both its banks, in the first column
# of design(staging_columns) still free in that row.
set stages [flow::find_indexed {^u_corner_turn\.rd_stage\[([0-9]+)\](?:\$|$)}]
if {[dict size $stages] != 256} {
  flow::fail "found [dict size $stages] read staging flops, expected 256"
}
set channel_bits [expr {256 / ([llength $design(bank_channels)] / 3)}]
set core_bottom [flow::um [[$block getCoreArea] yMin]]
set first 0
foreach {label west east} $design(bank_channels) {
  set channel_west [flow::um [[$banks($west) getBBox] xMax]]
  set channel_east [flow::um [[$banks($east) getBBox] xMin]]
  set center [expr {($channel_west + $channel_east) / 2}]
  set row_bits {}
  for {set bit 0} {$bit < $channel_bits} {incr bit} {
    set inst [dict get $stages [expr {$first + $bit}]]
    set pin [[$banks($east) findITerm "rd_out\[$bit\]"] getBBox]
    set y [flow::um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set row [expr {int(floor(($y - $core_bottom) / $row_height))}]
    set column [expr {[dict exists $row_bits $row] ? [dict get $row_bits $row] : 0}]
    if {$column >= [llength $design(staging_columns)]} {
      flow::fail "channel $label has more read staging bits in row $row than columns"
    }
    dict set row_bits $row [expr {$column + 1}]
    set width [flow::um [[$inst getMaster] getWidth]]
    flow::place_on_site $inst [expr {$center + [lindex $design(staging_columns) $column] - $width / 2}] $y
  }
  incr first $channel_bits
}

# broadcast stage
# Column j holds bit j of every antenna (bits j, 32 + j, .. 224 + j), antenna
# 0 at the bottom, so that each lane's 8:1 operand select reads one column.
set words [flow::find_indexed {^u_broadcast\.bc_word\[([0-9]+)\](?:\$|$)}]
if {[dict size $words] != 256} {
  flow::fail "found [dict size $words] broadcast flops, expected 256"
}
set west_bank $banks([lindex $design(bank_channels) 1])
set east_bank $banks([lindex $design(bank_channels) end])
set bank_west [flow::um [[$west_bank getBBox] xMin]]
set bank_east [flow::um [[$east_bank getBBox] xMax]]
set bank_top [flow::um [[$west_bank getBBox] yMax]]
set bank_center [expr {($bank_west + $bank_east) / 2}]
set column_pitch 2.16
set word_pitch [expr {2 * $row_height}]
set broadcast_bottom [expr {$bank_top + $design(keepout) + $row_height}]
for {set bit 0} {$bit < 256} {incr bit} {
  set column [expr {$bit % 32}]
  set antenna [expr {$bit / 32}]
  set x [expr {$bank_center + ($column - 16) * $column_pitch}]
  set y [expr {$broadcast_bottom + $antenna * $word_pitch}]
  flow::place_on_site [dict get $words $bit] $x $y
}
set broadcast_top [expr {$broadcast_bottom + 8 * $word_pitch}]

# lane accumulators
# The lanes stand side by side in the north band, from the west edge to the
# east side of the Doppler store, or, where the store stands on the east edge
# level with them, to the west side of its pin channel (design(lanes_east)).
# Each has an I and a Q column, bit 0 at the bottom and two rows per bit.
set accumulators [flow::find_indexed {^g_lane\[([0-9]+)\]\.u_lane\.acc_([iq])\[([0-9]+)\](?:\$|$)}]
set lanes [expr {[dict size $accumulators] / 72}]
if {$lanes == 0 || [dict size $accumulators] != 72 * $lanes} {
  flow::fail "found [dict size $accumulators] accumulator flops, expected 72 for each lane"
}
set lanes_west [flow::um [[$block getCoreArea] xMin]]
switch $design(lanes_east) {
  doppler_east {
    set lanes_east [flow::um [[$doppler getBBox] xMax]]
  }
  pin_channel {
    if {[$doppler getOrient] ni {R0 MX}} {
      flow::fail "the Doppler store's pins face east, so its pin channel is not on its west side"
    }
    set lanes_east [expr {[flow::um [[$doppler getBBox] xMin]] - $design(channel)}]
  }
  default {
    flow::fail "unknown design(lanes_east) $design(lanes_east)"
  }
}
set lane_width [expr {($lanes_east - $lanes_west) / $lanes}]
set column_offset 3.24
set bit_pitch [expr {2 * $row_height}]
set lane_bottom [expr {$broadcast_top + $row_height}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set lane_center [expr {$lanes_west + ($lane + 0.5) * $lane_width}]
  foreach part {i q} side {-1 1} {
    set x [expr {$lane_center + $side * $column_offset}]
    for {set bit 0} {$bit < 36} {incr bit} {
      set y [expr {$lane_bottom + $bit * $bit_pitch}]
      flow::place_on_site [dict get $accumulators $lane,$part,$bit] $x $y
    }
  }
}
puts [format "slices: 256 read staging, 256 broadcast and %d accumulator flops fixed, lanes %.1f um wide" \
  [dict size $accumulators] $lane_width]
