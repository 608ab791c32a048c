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
set column_offset 3.24
set bit_pitch [expr {2 * $row_height}]
set lane_bottom [expr {$broadcast_top + $row_height}]

# Each lane is a span of x and the bottom of its accumulators. In one row of
# columns they share the width evenly. In two tiers (design(lane_tiers)) the
# lower lanes share it just above the broadcast stage, and the upper lanes
# stand at the west and east ends of the tier above, either side of the gap
# under the ring pins (design(upper_lane_gap), core x). The upper lanes'
# operand registers are fixed at the foot of their columns, because the
# placer would leave them at the broadcast stage and put the tier's height on
# the products.
set spans [dict create]
set operand_rows {}
if {[info exists design(lane_tiers)]} {
  lassign $design(lane_tiers) lower upper
  if {[llength $upper] != 2 || [llength $lower] + 2 != $lanes} {
    flow::fail "design(lane_tiers) does not name the $lanes lanes with two in the upper tier"
  }
  set lower_width [expr {($lanes_east - $lanes_west) / [llength $lower]}]
  foreach lane $lower {
    set west [expr {$lanes_west + [lsearch $lower $lane] * $lower_width}]
    dict set spans $lane [list $west [expr {$west + $lower_width}] $lane_bottom [expr {$west + $lower_width / 2}]]
  }
  lassign $design(upper_lane_gap) gap_west gap_east
  set upper_bottom [expr {$lane_bottom + $design(lane_tier_height)}]
  set operand_rows {sample_i weight_i weight_q sample_q}
  set acc_bottom [expr {$upper_bottom + ([llength $operand_rows] + 1) * $row_height}]
  # The east upper lane may reach past the store's pin channel to the store,
  # which ends below the upper tier's top, so that it keeps a lane's area.
  # Its registers stand in the middle of its part west of the channel, which
  # no scripted site may enter.
  set upper_east $lanes_east
  if {[info exists design(upper_lanes_east)] && $design(upper_lanes_east) eq "doppler_west"} {
    set upper_east [flow::um [[$doppler getBBox] xMin]]
  }
  foreach lane $upper west [list $lanes_west [expr {$lanes_west + $gap_east}]] \
    east [list [expr {$lanes_west + $gap_west}] $upper_east] {
    dict set spans $lane [list $west $east $acc_bottom [expr {($west + min($east, $lanes_east)) / 2}]]
  }
} else {
  set lane_width [expr {($lanes_east - $lanes_west) / $lanes}]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set west [expr {$lanes_west + $lane * $lane_width}]
    dict set spans $lane [list $west [expr {$west + $lane_width}] $lane_bottom \
      [expr {$lanes_west + ($lane + 0.5) * $lane_width}]]
  }
}

for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign [dict get $spans $lane] west east bottom lane_center
  foreach part {i q} side {-1 1} {
    set x [expr {$lane_center + $side * $column_offset}]
    for {set bit 0} {$bit < 36} {incr bit} {
      set y [expr {$bottom + $bit * $bit_pitch}]
      flow::place_on_site [dict get $accumulators $lane,$part,$bit] $x $y
    }
  }
}

# upper lanes' operands, one register to a row, bit 0 in the middle of the
# lane and the bits alternating to either side
set operands 0
if {[llength $operand_rows] > 0} {
  set flops [flow::find_indexed {^g_lane\[([0-9]+)\]\.u_lane\.((?:sample|weight)_[iq])\[([0-9]+)\](?:\$|$)}]
  set operand_pitch 1.62
  foreach lane $upper {
    lassign [dict get $spans $lane] west east bottom lane_center
    foreach register $operand_rows row {0 1 2 3} {
      set y [expr {$upper_bottom + $row * $row_height}]
      for {set bit 0} {[dict exists $flops $lane,$register,$bit]} {incr bit} {
        set slot [expr {$bit % 2 ? ($bit + 1) / 2 : -$bit / 2}]
        flow::place_on_site [dict get $flops $lane,$register,$bit] [expr {$lane_center + $slot * $operand_pitch}] $y
        incr operands
      }
    }
  }
  if {$operands != 112} {
    flow::fail "found $operands operand flops in the upper lanes, expected 112"
  }
}

# sequencer
# Its registers on the one-cycle loop with ingest and the corner-turn pin
# registers are fixed in rows just above the first bank, west of the
# broadcast stage, so that the placer cannot draw the sequencer up to the
# lanes (design(sequencer_anchor): core x of the first column, registers).
set anchored 0
if {[info exists design(sequencer_anchor)]} {
  lassign $design(sequencer_anchor) anchor_x registers
  set flops [flow::find_indexed {^u_sequencer\.([a-z_]+)(?:\[([0-9]+)\])?(?:\$|$)}]
  set anchor_pitch 1.62
  set per_row [expr {int(($bank_center - 16 * $column_pitch - $lanes_west - $anchor_x) / $anchor_pitch)}]
  foreach register $registers {
    set found {}
    foreach key [dict keys $flops] {
      if {[string match "$register,*" $key]} {
        lappend found $key
      }
    }
    set found [lsort -dictionary $found]
    if {[llength $found] == 0} {
      flow::fail "no sequencer register $register to anchor"
    }
    foreach key $found {
      set x [expr {$lanes_west + $anchor_x + ($anchored % $per_row) * $anchor_pitch}]
      set y [expr {$broadcast_bottom + ($anchored / $per_row) * $row_height}]
      flow::place_on_site [dict get $flops $key] $x $y
      incr anchored
    }
  }
}

if {[info exists design(lane_tiers)]} {
  puts [format "slices: 256 read staging, 256 broadcast, %d accumulator and %d operand flops fixed, lanes %s in the lower tier %.1f um wide, %s in the upper tier from %.2f um" \
    [dict size $accumulators] $operands $lower $lower_width $upper $upper_bottom]
  puts "slices: $anchored sequencer flops fixed"
} else {
  puts [format "slices: 256 read staging, 256 broadcast and %d accumulator flops fixed, lanes %.1f um wide" \
    [dict size $accumulators] $lane_width]
}
