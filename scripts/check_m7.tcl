# usage: make check-m7, or openroad -exit scripts/check_m7.tcl with CHECK_DEF
# and the variables that make exports
source [file join [file dirname [info script]] check_lib.tcl]

set block [read_layout [flow::env CHECK_DEF]]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set m7 [$tech findLayer M7]
set half [expr {[$m7 getWidth] / 2}]
set spacing [$m7 getSpacing]

# reserved tracks
# Track 0 and every third track after it are kept free. The grid must be a
# single pattern, so that a track index follows from its position.
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1} {
  check "M7 tracks" 0 "no single vertical track pattern on M7"
  finish
}
lassign [$grid getGridPatternX 0] origin count step
set period [expr {3 * $step}]
set reserved [expr {($count + 2) / 3}]
set last_index [expr {$reserved - 1}]

# blockages
set blocked [dict create]
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  if {[$shape getTechLayer] ne $m7 || [$shape yMin] > [$die yMin] || [$shape yMax] < [$die yMax]} {
    continue
  }
  set center [expr {([$shape xMin] + [$shape xMax]) / 2}]
  if {($center - $origin) % $period == 0 && [$shape xMin] <= $center - $half && [$shape xMax] >= $center + $half} {
    dict set blocked $center 1
  }
}
check "M7 blockages" [expr {[dict size $blocked] == $reserved}] \
  "[dict size $blocked] of $reserved reserved tracks (every third of $count) carry a blockage over the die height"

# metal near the reserved tracks
# A shape fails when it lies within M7 spacing of the wire that a top-level
# route would put on a reserved track.
set hits [dict create]
proc near_reserved {left right owner} {
  global origin period last_index half spacing hits
  set low [expr {int(ceil(double($left - $half - $spacing - $origin + 1) / $period))}]
  set high [expr {int(floor(double($right + $half + $spacing - $origin - 1) / $period))}]
  if {$low < 0} {
    set low 0
  }
  if {$high > $last_index} {
    set high $last_index
  }
  if {$low <= $high} {
    dict incr hits $owner
  }
}

proc via_spans {shape via owner} {
  global m7 shapes
  lassign [$shape getViaXY] x y
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m7} {
      incr shapes
      near_reserved [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}] $owner
    }
  }
}

set shapes 0
set iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          via_spans $shape $via "special wire"
        } elseif {[$shape getTechLayer] eq $m7} {
          incr shapes
          near_reserved [$shape xMin] [$shape xMax] "special wire"
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        via_spans $shape $via "signal wire"
      } elseif {[$shape getTechLayer] eq $m7} {
        incr shapes
        near_reserved [$shape xMin] [$shape xMax] "signal wire"
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        incr shapes
        near_reserved [$box xMin] [$box xMax] pin
      }
    }
  }
}

# Cells and macros with any M7 geometry count with their whole outline.
set tall_masters [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      if {[$box getTechLayer] eq $m7} {
        dict set tall_masters [$master getName] 1
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $tall_masters [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    near_reserved [$box xMin] [$box xMax] "cell [$inst getName]"
  }
}

set listed {}
dict for {owner number} $hits {
  lappend listed "$owner $number"
}
check "M7 reservation kept" [expr {[dict size $hits] == 0}] \
  "[expr {[llength $listed] ? [join [lrange $listed 0 9] {, }] : {no metal}}] on or beside $reserved reserved tracks, $shapes M7 shapes seen"

finish
