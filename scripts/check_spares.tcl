# usage: make check-spares, or openroad -no_splash -exit scripts/check_spares.tcl
# with CHECK_DEF and the variables that make exports
source [file join [file dirname [info script]] check_lib.tcl]

# kinds of a group, from the specification's table of spare cells
set kinds {
  inverter INVx1_ASAP7_75t_L 2
  buffer BUFx2_ASAP7_75t_L 2
  nand2 NAND2x1_ASAP7_75t_L 4
  nor2 NOR2x1_ASAP7_75t_L 4
  andor AO21x1_ASAP7_75t_L 2
  orand OA21x2_ASAP7_75t_L 2
  flop SDFHx1_ASAP7_75t_R 2
  delay HB3xp67_ASAP7_75t_R 2
  tie TIELOx1_ASAP7_75t_R 1
}
set reach_limit 30.0
set area_limit 151.0

set block [read_layout [flow::env CHECK_DEF]]

proc name_of {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# drivers and ports are traced back through buffers, inverters and, for a
# clock, clock gates
proc source_of {net {through_gates 0}} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set inst [driver $net]
    if {$inst eq ""} {
      return none
    }
    set master [[$inst getMaster] getName]
    if {$through_gates && [string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master] && ![string match spare_* [name_of $inst]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $inst
    }
  }
  return none
}

# spares by group and kind
set groups [dict create]
set spare_area 0.0
set spare_cells 0
set misnamed {}
foreach inst [$block getInsts] {
  set name [name_of $inst]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> group kind index]} {
    lappend misnamed $name
    continue
  }
  dict lappend groups $group [list $kind $inst]
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
  incr spare_cells
}

# every kind in every group
set full {}
set lacking {}
dict for {group members} [lsort -stride 2 -dictionary $groups] {
  set missing {}
  foreach {kind master count} $kinds {
    set found 0
    foreach member $members {
      lassign $member member_kind inst
      if {$member_kind eq $kind && [[$inst getMaster] getName] eq $master} {
        incr found
      }
    }
    if {$found < $count} {
      lappend missing "$kind $found of $count"
    }
  }
  if {[llength $missing] > 0} {
    lappend lacking "group $group: [join $missing {, }]"
  } else {
    lappend full $group
  }
}
check "spare kinds" [expr {[dict size $groups] > 0 && [llength $lacking] == 0 && [llength $misnamed] == 0}] \
  [expr {[llength $lacking] || [llength $misnamed] || [dict size $groups] == 0
    ? "[dict size $groups] groups; [join [concat $lacking [lmap name $misnamed {string cat "name $name"}]] {; }]"
    : "[dict size $groups] groups, each with all [expr {[llength $kinds] / 3}] kinds"}]

# spares that a metal-only change took, from its edit list
# They are exempt from the tie and open-output rules and counted as used.
set used [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set handle [open $::env(SPARES_USED)]
  foreach line [split [read $handle] \n] {
    if {[regexp {^eco::connect \{(spare_[^\}]+)\} } $line -> inst]} {
      dict set used $inst 1
    }
  }
  close $handle
  if {[dict size $used] == 0} {
    check "spares used" 0 "no spare named in $::env(SPARES_USED)"
  }
}

# reach of the full groups
set boxes {}
foreach group $full {
  set x1 ""
  foreach member [dict get $groups $group] {
    set box [[lindex $member 1] getBBox]
    if {$x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  lappend boxes [list $x1 $y1 $x2 $y2]
}
set farthest 0.0
set farthest_name none
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] || [string match spare_* [name_of $inst]]} {
    continue
  }
  incr counted
  lassign [center $inst] x y
  set nearest ""
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
    set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
    set gap [expr {hypot($dx, $dy)}]
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
    }
  }
  if {$nearest eq ""} {
    set farthest inf
    set farthest_name [name_of $inst]
    break
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [name_of $inst]
  }
}
set farthest_um [expr {$farthest eq "inf" ? "inf" : [format %.1f [flow::um $farthest]]}]
check "spare reach" [expr {$counted > 0 && $farthest ne "inf" && $farthest_um <= $reach_limit}] \
  "$counted standard cells, farthest $farthest_um um from a full group ($farthest_name), limit $reach_limit um"

# area
check "spare area" [expr {$spare_cells > 0 && $spare_area <= $area_limit}] \
  [format "%d cells of %.2f um2, limit %.0f um2" $spare_cells $spare_area $area_limit]

# gates: inputs on the group's tie, outputs open
set gates 0
set faults {}
dict for {group members} $groups {
  set tie ""
  foreach member $members {
    if {[lindex $member 0] eq "tie"} {
      set tie [lindex $member 1]
    }
  }
  foreach member $members {
    lassign $member kind inst
    if {$kind in {flop tie} || [dict exists $used [name_of $inst]]} {
      continue
    }
    incr gates
    foreach iterm [$inst getITerms] {
      set pin "[name_of $inst]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$tie eq "" || [driver $net] ne $tie} {
          lappend faults "$pin not on the tie of group $group"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"
                && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        lappend faults "$pin drives [$net getName]"
      }
    }
  }
}
check "spare gates" [expr {$gates > 0 && [llength $faults] == 0}] [expr {[llength $faults]
  ? "[llength $faults] faults: [join [lrange $faults 0 9] {; }]" : "$gates gates, every input on its group's tie, every output open"}]

# flops: on a clock, D on the tie, in a chain
set next [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set from [source_of [[$inst findITerm SI] getNet]]
    if {$from ne $inst} {
      dict set next $from $inst
    }
  }
}
set chained [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[[0-9]+\]$} [$bterm getName]]} {
    set current "port [$bterm getName]"
    for {set length 0} {[dict exists $next $current] && $length < 100000} {incr length} {
      set current [dict get $next $current]
      dict set chained $current 1
    }
  }
}
set flops 0
set clocks [dict create]
set faults {}
dict for {group members} $groups {
  set tie ""
  foreach member $members {
    if {[lindex $member 0] eq "tie"} {
      set tie [lindex $member 1]
    }
  }
  foreach member $members {
    lassign $member kind inst
    if {$kind ne "flop"} {
      continue
    }
    incr flops
    set name [name_of $inst]
    set clock [source_of [[$inst findITerm CLK] getNet] 1]
    if {$clock in {{port clk} {port ring_clk}}} {
      dict incr clocks [lindex $clock 1]
    } else {
      lappend faults "$name clocked from $clock"
    }
    if {![dict exists $used $name] && ($tie eq "" || [driver [[$inst findITerm D] getNet]] ne $tie)} {
      lappend faults "$name/D not on the tie of group $group"
    }
    if {![dict exists $chained $inst]} {
      lappend faults "$name in no chain"
    }
  }
}
set on_clocks [join [lmap {clock count} $clocks {string cat "$count on $clock"}] {, }]
check "spare flops" [expr {$flops > 0 && [llength $faults] == 0}] [expr {[llength $faults]
  ? "[llength $faults] faults: [join [lrange $faults 0 9] {; }]" : "$flops flops ($on_clocks), D on the tie, each in a chain"}]

if {[dict size $used] > 0} {
  set free_gates [expr {$gates}]
  puts [format "spares: %d taken by the metal-only change, %d gates left unused" [dict size $used] $free_gates]
}
puts [format "spares: %d groups, %d full, %d cells, %.2f um2, %d gates, %d flops (%s), farthest cell %s um from a full group" \
  [dict size $groups] [llength $full] $spare_cells $spare_area $gates $flops $on_clocks $farthest_um]
finish
