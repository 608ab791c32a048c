namespace eval spares {}

# row lines by lower edge, each with its spans, orientation and height
proc spares::row_lines {} {
  set lines [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend lines [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$box dy]]
  }
  return $lines
}

# The point nearest to x y (dbu) on the middle line of a row, clear of every
# box, or none when it lies farther than reach. Boxes are {x1 y1 x2 y2}.
proc spares::nearest {lines x y boxes reach} {
  set near {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$y2 >= $y - $reach && $y1 <= $y + $reach} {
      lappend near $box
    }
  }
  set best {}
  dict for {bottom spans} $lines {
    set middle [expr {$bottom + [lindex $spans 0 3] / 2}]
    set dy [expr {abs($middle - $y)}]
    if {$dy > $reach} {
      continue
    }
    set blocked {}
    foreach box $near {
      lassign $box x1 y1 x2 y2
      if {$middle >= $y1 && $middle <= $y2} {
        lappend blocked [list $x1 $x2]
      }
    }
    foreach span $spans {
      set pieces [list [lrange $span 0 1]]
      foreach interval $blocked {
        lassign $interval b1 b2
        set left {}
        foreach piece $pieces {
          lassign $piece p1 p2
          if {$b2 <= $p1 || $b1 >= $p2} {
            lappend left $piece
            continue
          }
          if {$b1 > $p1} {
            lappend left [list $p1 $b1]
          }
          if {$b2 < $p2} {
            lappend left [list $b2 $p2]
          }
        }
        set pieces $left
      }
      foreach piece $pieces {
        lassign $piece p1 p2
        set px [expr {min(max($x, $p1), $p2)}]
        set distance [expr {hypot($px - $x, $dy)}]
        if {$distance <= $reach && ($best eq {} || $distance < [lindex $best 2])} {
          set best [list $px $middle $distance]
        }
      }
    }
  }
  return $best
}

# port that clocks a pin, through buffers, inverters and clock gates
proc spares::clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# One group about x y (dbu). cells is a list of {name master clock_net}, the
# clock net empty for a gate. The tie drives every input but the scan pins
# and clocks. SI takes the flop's own QN until the chains are stitched, as
# the scan swap leaves every other flop. The cells go to the three rows
# nearest the centre, each to the shortest, and are left for legalization.
proc spares::insert_group {lines x y group cells tie_master enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tie_net [odb::dbNet_create $block ${group}_low]
  set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${group}_tie_0]
  [$tie findITerm L] connect $tie_net
  set placed [list $tie]
  foreach cell $cells {
    lassign $cell name master_name clock
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      flow::fail "no master $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK {$iterm connect $clock}
        SE {$iterm connect $enable}
        SI {
          set own [odb::dbNet_create $block ${name}_qn]
          [$inst findITerm QN] connect $own
          $iterm connect $own
        }
        default {$iterm connect $tie_net}
      }
    }
    lappend placed $inst
  }

  set rows {}
  set bottoms [lsort -integer [dict keys $lines]]
  set at 0
  foreach bottom $bottoms {
    if {abs($bottom - $y) < abs([lindex $bottoms $at] - $y)} {
      set at [lsearch -exact $bottoms $bottom]
    }
  }
  foreach step {0 1 -1 2 -2 3 -3 4 -4} {
    set bottom [lindex $bottoms [expr {$at + $step}]]
    if {$bottom eq "" || [llength $rows] == 3} {
      continue
    }
    foreach span [dict get $lines $bottom] {
      lassign $span left right orient
      if {$x > $left && $x < $right} {
        lappend rows [list $bottom $orient]
      }
    }
  }
  if {[llength $rows] == 0} {
    flow::fail "no row at the centre of $group"
  }
  set widths [lrepeat [llength $rows] 0]
  set members [lrepeat [llength $rows] {}]
  set by_width [lsort -integer -decreasing -index 1 [lmap inst $placed {list $inst [[$inst getMaster] getWidth]}]]
  foreach inst [lmap item $by_width {lindex $item 0}] {
    set shortest 0
    for {set i 1} {$i < [llength $rows]} {incr i} {
      if {[lindex $widths $i] < [lindex $widths $shortest]} {
        set shortest $i
      }
    }
    lset members $shortest [concat [lindex $members $shortest] $inst]
    lset widths $shortest [expr {[lindex $widths $shortest] + [[$inst getMaster] getWidth]}]
  }
  foreach row $rows width $widths row_members $members {
    lassign $row bottom orient
    set left [expr {$x - $width / 2}]
    foreach inst $row_members {
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
    }
  }
  return $placed
}

# spares by group, from their names spare_NN_KIND_K
proc spares::groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_([0-9]+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> group]} {
      dict lappend groups $group $inst
    }
  }
  return $groups
}

# Groups, cells and area of the spares, and the standard cell farthest from
# the centre of every group's outline. Taps, fill and spares are left out.
proc spares::report {reach} {
  set groups [spares::groups]
  set centers {}
  set cells 0
  set area 0.0
  dict for {group insts} $groups {
    set x1 ""
    foreach inst $insts {
      set box [$inst getBBox]
      if {$x1 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      }
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
      set master [$inst getMaster]
      set area [expr {$area + [flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
      incr cells
    }
    lappend centers [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
  }
  if {[llength $centers] == 0} {
    flow::fail "no spare cells"
  }
  set farthest 0.0
  set name ""
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
        || [string match $::design(spares) [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest ""
    foreach center $centers {
      set gap [expr {hypot($x - [lindex $center 0], $y - [lindex $center 1])}]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set name [$inst getName]
    }
  }
  set farthest [flow::um $farthest]
  puts [format "spares: %d groups, %d cells, %.2f um2, farthest cell %.1f um from a group" \
    [dict size $groups] $cells $area $farthest]
  if {$farthest > $reach} {
    flow::fail [format "%s lies %.1f um from the nearest spare group, more than %.1f um" $name $farthest $reach]
  }
}
