# usage: make lane-density, or openroad -exit scripts/lane_density.tcl with
# CHECK_DEF and the variables that make exports. The area of a tile is that
# outside the macros and their keep-outs, and a cell counts by the part of its
# box inside the tile, taps, fill and decaps left out.
source [file join [file dirname [info script]] check_lib.tcl]
source [file join [file dirname [info script]] lane_tiles.tcl]

set block [read_layout [flow::env CHECK_DEF]]
if {[catch {lane_tiles $block} tiles]} {
  check "lane tiles" 0 $tiles
  finish
}

set blocked {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set halo [$inst getHalo]
    set margins [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
    lassign $margins west south east north
    lappend blocked [list [flow::um [expr {[$box xMin] - $west}]] [flow::um [expr {[$box yMin] - $south}]] \
      [flow::um [expr {[$box xMax] + $east}]] [flow::um [expr {[$box yMax] + $north}]]]
  } elseif {[$inst isPlaced] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    lappend cells [list [flow::um [$box xMin]] [flow::um [$box yMin]] [flow::um [$box xMax]] [flow::um [$box yMax]]]
  }
}

# area of a box outside the blocked boxes, on the grid of their edges
proc open_area {x1 y1 x2 y2} {
  set xs [list $x1 $x2]
  set ys [list $y1 $y2]
  set clipped {}
  foreach area $::blocked {
    lassign $area left bottom right top
    set left [expr {max($left, $x1)}]
    set bottom [expr {max($bottom, $y1)}]
    set right [expr {min($right, $x2)}]
    set top [expr {min($top, $y2)}]
    if {$left < $right && $bottom < $top} {
      lappend clipped [list $left $bottom $right $top]
      lappend xs $left $right
      lappend ys $bottom $top
    }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area [expr {($x2 - $x1) * ($y2 - $y1)}]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
      foreach box $clipped {
        lassign $box left bottom right top
        if {$cx > $left && $cx < $right && $cy > $bottom && $cy < $top} {
          set area [expr {$area - ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

proc cell_area {x1 y1 x2 y2} {
  set area 0.0
  foreach box $::cells {
    lassign $box left bottom right top
    set dx [expr {min($right, $x2) - max($left, $x1)}]
    set dy [expr {min($top, $y2) - max($bottom, $y1)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + $dx * $dy}]
    }
  }
  return $area
}

proc report {label area used} {
  puts [format "lane-density: %s area %.1f um2 cells %.1f um2 density %.1f%%" $label $area $used \
    [expr {$area > 0 ? 100 * $used / $area : 0}]]
}

# each lane, then each tier
set tiers [dict create]
set band {}
foreach lane [lsort -integer [dict keys $tiles]] {
  lassign [dict get $tiles $lane] tier x1 y1 x2 y2
  set area [open_area $x1 $y1 $x2 $y2]
  set used [cell_area $x1 $y1 $x2 $y2]
  report "lane $lane tier $tier" $area $used
  lassign [expr {[dict exists $tiers $tier] ? [dict get $tiers $tier] : {0 0}}] tier_area tier_used
  dict set tiers $tier [list [expr {$tier_area + $area}] [expr {$tier_used + $used}]]
  if {$band eq ""} {
    set band [list $x1 $y1 $x2 $y2]
  }
  lassign $band left bottom right top
  set band [list [expr {min($left, $x1)}] [expr {min($bottom, $y1)}] [expr {max($right, $x2)}] [expr {max($top, $y2)}]]
}
dict for {tier figures} $tiers {
  report "tier $tier" {*}$figures
}

# The band is the box around every tile, so in two tiers it also holds the
# gap between the upper lanes and the strip east of the lower ones.
report [format "band %.2f %.2f %.2f %.2f" {*}$band] [open_area {*}$band] [cell_area {*}$band]
