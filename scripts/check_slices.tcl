# usage: make check-slices, or openroad -exit scripts/check_slices.tcl with
# CHECK_DEF, CHECK_SITES and the variables that make exports
source [file join [file dirname [info script]] check_lib.tcl]
source [file join [file dirname [info script]] lane_tiles.tcl]

set block [read_layout [flow::env CHECK_DEF]]
set limit 1.0

# instances by plain name
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ ""} [$inst getName]] $inst
}

# scripted sites
set sites_file [flow::env CHECK_SITES]
if {![file exists $sites_file]} {
  check sites 0 "no site list $sites_file"
  finish
}
set handle [open $sites_file]
gets $handle header
set sites {}
while {[gets $handle line] >= 0} {
  if {[llength [split $line \t]] == 3} {
    lappend sites [split $line \t]
  }
}
close $handle
check sites [expr {[llength $sites] > 0 && $header eq "instance\tx_um\ty_um"}] \
  "[llength $sites] scripted sites in $sites_file"

set missing {}
set moved {}
set worst 0.0
foreach site $sites {
  lassign $site name x y
  if {![dict exists $instances $name]} {
    lappend missing $name
    continue
  }
  lassign [[dict get $instances $name] getLocation] left bottom
  set distance [expr {hypot([flow::um $left] - $x, [flow::um $bottom] - $y)}]
  set worst [expr {max($worst, $distance)}]
  if {$distance > $limit} {
    lappend moved [format "%s %.3f um" $name $distance]
  }
}
check "sliced registers present" [expr {[llength $missing] == 0}] \
  "[llength $missing] of [llength $sites] not in the layout[expr {[llength $missing] ? ": [join [lrange $missing 0 4] {, }]" : ""}]"
check "sliced registers on site" [expr {[llength $moved] == 0}] \
  [format "%d beyond %.1f um, worst %.3f um%s" [llength $moved] $limit $worst \
     [expr {[llength $moved] ? ": [join [lrange $moved 0 4] {, }]" : ""}]]

# macros, keep-outs and the Doppler store's pin channel
set blocked {}
set doppler ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set halo [$inst getHalo]
  set keepout $outline
  if {$halo ne "NULL"} {
    set keepout [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
  lappend blocked "inside $name" $outline "in the keep-out of $name" $keepout
  if {[string match *u_doppler_store.u_doppler* $name]} {
    set doppler $inst
  }
}

# The pins of the Doppler store's view are on its west edge, so MY and R180
# turn them east.
set channel_ok 1
if {$doppler eq ""} {
  set channel_ok 0
  set channel_note "no Doppler store in the layout"
} else {
  set box [$doppler getBBox]
  set width [flow::dbu $design(channel)]
  switch [$doppler getOrient] {
    R0 - MX {
      lappend blocked "in the Doppler store's pin channel" \
        [list [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]]
    }
    MY - R180 {
      lappend blocked "in the Doppler store's pin channel" \
        [list [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]]
    }
    default {
      set channel_ok 0
      set channel_note "Doppler store turned to [$doppler getOrient], its pin channel unknown"
    }
  }
}

set judged 0
set offenders {}
foreach site $sites {
  lassign $site name x y
  if {![dict exists $instances $name]} {
    continue
  }
  set master [[dict get $instances $name] getMaster]
  set x1 [flow::dbu $x]
  set y1 [flow::dbu $y]
  set x2 [expr {$x1 + [$master getWidth]}]
  set y2 [expr {$y1 + [$master getHeight]}]
  incr judged
  foreach {place area} $blocked {
    lassign $area left bottom right top
    if {$x1 < $right && $left < $x2 && $y1 < $top && $bottom < $y2} {
      lappend offenders "$name at $x $y $place"
      break
    }
  }
}
set listed [expr {[llength $offenders] ? ": [join [lrange $offenders 0 4] {; }]" : ""}]
check "sites clear of macros" [expr {$channel_ok && $judged > 0 && [llength $offenders] == 0}] [expr {$channel_ok
  ? "$judged sites judged, [llength $offenders] inside a macro, its keep-out or the Doppler store's pin channel$listed"
  : $channel_note}]

# lane registers within their lane's tile and tier
if {[catch {lane_tiles $block} tiles]} {
  check "sliced registers in their lane" 0 "no lane tiles: $tiles"
  finish
}
set tiered [info exists design(lane_tiers)]
set kinds [dict create accumulator 0 operand 0]
set lane_sites [dict create]
set strays {}
set tier_strays 0
set side ""
set headroom ""
foreach site $sites {
  lassign $site name x y
  if {![regexp {^g_lane\[([0-9]+)\]\.u_lane\.(acc_[iq]|sample_[iq]|weight_[iq])\[} $name -> lane register]
      || ![dict exists $instances $name]} {
    continue
  }
  if {[string match acc_* $register]} {
    dict incr kinds accumulator
    dict incr lane_sites $lane
  } else {
    dict incr kinds operand
  }
  if {![dict exists $tiles $lane]} {
    lappend strays [list Inf "$name of lane $lane, which has no tile"]
    continue
  }
  lassign [dict get $tiles $lane] tier left bottom right top
  set master [[dict get $instances $name] getMaster]
  set x2 [expr {$x + [flow::um [$master getWidth]]}]
  set y2 [expr {$y + [flow::um [$master getHeight]]}]
  set beyond [expr {max($left - $x, $x2 - $right, $bottom - $y, $y2 - $top)}]
  if {$beyond <= 0.0005} {
    set gap [expr {min($x - $left, $right - $x2)}]
    if {$side eq "" || $gap < [lindex $side 0]} {
      set side [list $gap $name]
    }
    set gap [expr {$top - $y2}]
    if {$headroom eq "" || $gap < [lindex $headroom 0]} {
      set headroom [list $gap $name]
    }
    continue
  }

  # where the stray cell stands, by its center
  set cx [expr {($x + $x2) / 2}]
  set cy [expr {($y + $y2) / 2}]
  set stands "in no lane"
  dict for {other tile} $tiles {
    lassign $tile other_tier other_left other_bottom other_right other_top
    if {$cx >= $other_left && $cx < $other_right && $cy >= $other_bottom && $cy < $other_top} {
      set stands "in lane $other"
      if {$tiered} {
        append stands " ($other_tier tier)"
      }
    }
  }
  set detail [format "%s at %.3f %.3f, %.3f um outside lane %s" $name $x $y $beyond $lane]
  if {$tiered} {
    append detail " ($tier tier)"
    if {$bottom - $y > 0.0005 || $y2 - $top > 0.0005} {
      incr tier_strays
      append detail ", out of its tier"
    }
  }
  lappend strays [list $beyond "$detail, $stands"]
}

set short {}
dict for {lane tile} $tiles {
  set found [expr {[dict exists $lane_sites $lane] ? [dict get $lane_sites $lane] : 0}]
  if {$found != 72} {
    lappend short "lane $lane has $found of 72 accumulator sites"
  }
}
set registers [expr {[dict get $kinds accumulator] + [dict get $kinds operand]}]
set detail [format "%d sites in %d lanes judged (%d accumulator, %d operand), %d outside their lane's tile" \
  $registers [dict size $tiles] [dict get $kinds accumulator] [dict get $kinds operand] [llength $strays]]
if {$tiered} {
  append detail ", $tier_strays of them out of their tier"
}
if {[llength $strays] > 0} {
  set worst [lmap stray [lrange [lsort -real -decreasing -index 0 $strays] 0 2] {lindex $stray 1}]
  append detail "; worst: [join $worst {; }]"
} elseif {$side ne ""} {
  append detail [format ", closest %.3f um to a side (%s) and %.3f um to the top (%s)" {*}$side {*}$headroom]
}
if {[llength $short] > 0} {
  append detail "; [join $short {, }]"
}
check "sliced registers in their lane" [expr {$registers > 0 && [llength $strays] == 0 && [llength $short] == 0}] $detail

finish
