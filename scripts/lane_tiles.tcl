proc lane_macro {block master name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*$name*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master named *$name*, found [llength $found]"
  }
  return [lindex $found 0]
}

# bottom of the row that holds y (um)
proc lane_row {block y} {
  set target [flow::dbu $y]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$target >= [$box yMin] && $target < [$box yMax]} {
      return [flow::um [$box yMin]]
    }
  }
  error [format "no row holds y %.3f um" $y]
}

# Each lane's tile as a dict of lane to {tier x1 y1 x2 y2}, in um and die
# coordinates, from the level's settings and the macros of the loaded block.
# A missing setting or macro is raised as an error, which the caller reports.
# The bottom of each tier is moved down to that of the row that holds it,
# because the placement fixes every sliced register in the row that holds its
# target, and the settings' heights are not whole rows.
proc lane_tiles {block} {
  global design
  foreach name {banks bank_channels keepout channel lanes_east} {
    if {![info exists design($name)]} {
      error "no design($name) in the level's settings"
    }
  }

  # lanes in the netlist
  set lanes {}
  foreach inst [$block getInsts] {
    if {[regexp {^g_lane\[([0-9]+)\]\.u_lane\.acc_[iq]\[} [string map {\\ ""} [$inst getName]] -> lane]
        && $lane ni $lanes} {
      lappend lanes $lane
    }
  }
  set lanes [lsort -integer $lanes]
  if {[llength $lanes] == 0} {
    error "no lane accumulators in the layout"
  }
  if {[lindex $lanes end] != [llength $lanes] - 1} {
    error "lanes [join $lanes {, }] are not numbered from 0"
  }

  # band above the broadcast stage
  set first [lindex $design(bank_channels) 1]
  set bank ""
  foreach {key master name} $design(banks) {
    if {$key eq $first} {
      set bank [lane_macro $block $master $name]
    }
  }
  if {$bank eq ""} {
    error "bank $first of design(bank_channels) is not in design(banks)"
  }
  set bank_top [flow::um [[$bank getBBox] yMax]]
  set broadcast_top [expr {$bank_top + $design(keepout) + 0.27 + 8 * 0.54}]
  set lane_bottom [expr {$broadcast_top + 0.27}]
  set bottom_row [lane_row $block $lane_bottom]
  set core [$block getCoreArea]
  set core_top [flow::um [$core yMax]]
  set lanes_west [flow::um [$core xMin]]
  set doppler [lane_macro $block fakeram7_64x256 u_doppler_store.u_doppler]
  set store_west [flow::um [[$doppler getBBox] xMin]]
  switch $design(lanes_east) {
    doppler_east {
      set lanes_east [flow::um [[$doppler getBBox] xMax]]
    }
    pin_channel {
      set lanes_east [expr {$store_west - $design(channel)}]
    }
    default {
      error "unknown design(lanes_east) $design(lanes_east)"
    }
  }

  # one row of lanes
  set tiles [dict create]
  if {![info exists design(lane_tiers)]} {
    set width [expr {($lanes_east - $lanes_west) / [llength $lanes]}]
    foreach lane $lanes {
      set west [expr {$lanes_west + $lane * $width}]
      dict set tiles $lane [list single $west $bottom_row [expr {$west + $width}] $core_top]
    }
    return $tiles
  }

  # two tiers
  foreach name {lane_tier_height upper_lane_gap} {
    if {![info exists design($name)]} {
      error "design(lane_tiers) is set without design($name)"
    }
  }
  lassign $design(lane_tiers) lower upper
  if {[llength $design(lane_tiers)] != 2 || [llength $upper] != 2
      || [lsort -integer [concat $lower $upper]] ne $lanes} {
    error "design(lane_tiers) {$design(lane_tiers)} does not name lanes [join $lanes {, }] with two in the upper tier"
  }
  lassign $design(upper_lane_gap) gap_west gap_east
  if {[llength $design(upper_lane_gap)] != 2 || $gap_west >= $gap_east} {
    error "design(upper_lane_gap) {$design(upper_lane_gap)} is not a span of core x"
  }
  set upper_bottom [expr {$lane_bottom + $design(lane_tier_height)}]
  if {$upper_bottom >= $core_top} {
    error [format "the lower tier reaches %.3f um, above the core's top at %.3f um" $upper_bottom $core_top]
  }
  set upper_row [lane_row $block $upper_bottom]
  set width [expr {($lanes_east - $lanes_west) / [llength $lower]}]
  foreach lane $lower {
    set west [expr {$lanes_west + [lsearch $lower $lane] * $width}]
    dict set tiles $lane [list lower $west $bottom_row [expr {$west + $width}] $upper_row]
  }
  set upper_east $lanes_east
  if {[info exists design(upper_lanes_east)] && $design(upper_lanes_east) eq "doppler_west"} {
    set upper_east $store_west
  }
  dict set tiles [lindex $upper 0] [list upper $lanes_west $upper_row [expr {$lanes_west + $gap_west}] $core_top]
  dict set tiles [lindex $upper 1] [list upper [expr {$lanes_west + $gap_east}] $upper_row $upper_east $core_top]
  return $tiles
}
