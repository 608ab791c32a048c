# usage: make check-floorplan or check-floorplan-final, or openroad -exit with
# CHECK_DEF, CHECK_FLOORPLAN_DEF and the variables that make exports
source [file join [file dirname [info script]] check_lib.tcl]

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

set block [read_layout [flow::env CHECK_DEF]]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [flow::um [$core dx]]
set core_height [flow::um [$core dy]]

# outline
set aspect [expr {$core_width / $core_height}]
check aspect [near $aspect $design(aspect) $design(aspect_tolerance)] [format "core %.2f x %.2f um, %.3f against %.2f" \
  $core_width $core_height $aspect $design(aspect)]

if {$design(aspect) == 1.0} {
  set die_width [flow::um [$die dx]]
  set die_height [flow::um [$die dy]]
  check square [near [expr {$die_width / $die_height}] 1.0 $design(aspect_tolerance)] [format \
    "die %.2f x %.2f um, %.1f um2, sides within %.1f%%" \
    $die_width $die_height [expr {$die_width * $die_height}] [expr {100 * $design(aspect_tolerance)}]]
}

# starting utilization, from the floorplan's own netlist without taps
set macro_area 0
set cell_area 0
set floorplan_def [flow::env CHECK_FLOORPLAN_DEF]
if {![file exists $floorplan_def]} {
  check "read $floorplan_def" 0 "no such file"
  finish
}
set handle [open $floorplan_def]
set in_components 0
while {[gets $handle line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      close $handle
      flow::fail "floorplan DEF names an unknown master $master_name"
    }
    set area [expr {[flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
close $handle
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set ceiling [expr {[info exists ::env(CHECK_UTILIZATION_MAX)] ? $::env(CHECK_UTILIZATION_MAX) : ""}]
if {$ceiling eq ""} {
  check utilization [near $utilization $design(utilization) $design(utilization_tolerance)] [format \
    "cells %.0f um2 and macros %.0f um2 fill %.2f%% of the core, target %.1f to %.1f%%" \
    $cell_area $macro_area [expr {100 * $utilization}] \
    [expr {100 * ($design(utilization) - $design(utilization_tolerance))}] \
    [expr {100 * ($design(utilization) + $design(utilization_tolerance))}]]
} else {
  # a level on another level's outline, held to a ceiling
  check utilization [expr {$utilization <= $ceiling}] [format \
    "cells %.0f um2 and macros %.0f um2 fill %.1f%% of the core, at most %.1f%%" \
    $cell_area $macro_area [expr {100 * $utilization}] [expr {100 * $ceiling}]]
}

# macros
proc macro {master name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*$name*" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}
proc edges {inst} {
  set box [$inst getBBox]
  return [list [flow::um [$box xMin]] [flow::um [$box yMin]] [flow::um [$box xMax]] [flow::um [$box yMax]]]
}
# The corner-turn banks and the channels between them are the base's unless
# the level's settings name others.
if {![info exists design(banks)]} {
  set design(banks) {
    b0h0 fakeram_256x128 u_corner_turn.u_ct_b0h0
    b1h0 fakeram_256x128 u_corner_turn.u_ct_b1h0
    b0h1 fakeram_256x128 u_corner_turn.u_ct_b0h1
    b1h1 fakeram_256x128 u_corner_turn.u_ct_b1h1
  }
  set design(bank_channels) {A b0h0 b1h0 B b0h1 b1h1}
  set design(bank_channel) $design(channel)
}
set bank_keys [lmap {key master name} $design(banks) {set key}]
set names [list clutter fakeregfile_128x64 u_ingest.u_clutter {*}$design(banks) \
  doppler fakeram7_64x256 u_doppler_store.u_doppler map fakeram_256x64 u_power.u_map]
set found 1
foreach {key master name} $names {
  set inst [macro $master $name]
  if {$inst eq ""} {
    check "macro $key" 0 "no $master named *$name*"
    set found 0
    continue
  }
  set macros($key) $inst
  set box($key) [edges $inst]
  if {![dict exists $design(macro_orients) $key]} {
    check "orientation $key" 0 "[$inst getOrient], no orientation set for $key"
    continue
  }
  set orient [dict get $design(macro_orients) $key]
  check "orientation $key" [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], expected $orient"
}

if {$found} {
  # Macros may sit up to one M4 pitch above their place, to put their pins on tracks.
  set lift 0.048
  set west [flow::um [$core xMin]]
  set south [flow::um [$core yMin]]
  set east [flow::um [$core xMax]]
  lassign $box(clutter) x0 y0
  check "place clutter" [expr {[near $x0 $west 0.001] && [near $y0 $south $lift]}] \
    "lower left at $x0 $y0, flush with the south-west corner of the core"
  set bank_ok 1
  set order 1
  set previous clutter
  foreach key $bank_keys {
    if {![near [lindex $box($key) 1] $south $lift]} {
      set bank_ok 0
    }
    if {[lindex $box($previous) 2] > [lindex $box($key) 0]} {
      set order 0
    }
    set previous $key
  }
  check "place bank" [expr {$bank_ok && $order}] \
    "[llength $bank_keys] corner-turn macros on the south edge, west to east [join $bank_keys { }]"
  foreach {label west_key east_key} $design(bank_channels) {
    set width [expr {[lindex $box($east_key) 0] - [lindex $box($west_key) 2]}]
    set level [near [lindex $box($west_key) 1] [lindex $box($east_key) 1] 0.001]
    check "channel $label" [expr {[near $width $design(bank_channel) 0.001] && $level}] \
      [format "%.3f um between %s and %s, at one height: %s" $width $west_key $east_key [expr {$level ? "yes" : "no"}]]
  }
  set last_bank [lindex $bank_keys end]
  switch $design(doppler_place) {
    beside_banks {
      set doppler_ok [expr {[lindex $box(doppler) 0] > [lindex $box($last_bank) 2]
                            && [near [lindex $box(doppler) 3] [lindex $box($last_bank) 3] $lift]}]
      check "place doppler" $doppler_ok "east of the bank with its top level with the bank's"
    }
    east_edge {
      lassign $box(doppler) x1 y1 x2 y2
      set bank_top [tcl::mathfunc::max {*}[lmap key $bank_keys {lindex $box($key) 3}]]
      set floor [expr {$bank_top + 2 * $design(keepout) - $lift}]
      set orient [$macros(doppler) getOrient]
      set doppler_ok [expr {[near $x2 $east 0.001] && $y1 >= $floor && $orient eq "R0"}]
      check "place doppler" $doppler_ok [format \
        "%s, expected R0, east side %.3f against the core's %.3f, bottom %.3f against at least %.3f" \
        $orient $x2 $east $y1 $floor]

      # pin channel in front of its west edge
      set crossing {}
      foreach key [array names macros] {
        if {$key eq "doppler"} {
          continue
        }
        lassign $box($key) left bottom right top
        set halo [$macros($key) getHalo]
        if {$halo ne "NULL"} {
          set left [expr {$left - [flow::um [$halo xMin]]}]
          set bottom [expr {$bottom - [flow::um [$halo yMin]]}]
          set right [expr {$right + [flow::um [$halo xMax]]}]
          set top [expr {$top + [flow::um [$halo yMax]]}]
        }
        if {$left < $x1 && $x1 - $design(channel) < $right && $bottom < $y2 && $y1 < $top} {
          lappend crossing $key
        }
      }
      check "doppler channel" [expr {[llength $crossing] == 0}] [format \
        "%.2f um west of the Doppler store over its height, %s" $design(channel) \
        [expr {[llength $crossing] ? "crossed by [join [lsort $crossing] {, }] or its keep-out" : "clear of every macro and keep-out"}]]
    }
    default {
      check "place doppler" 0 "no rule for the Doppler store's place $design(doppler_place)"
    }
  }
  check "place map" [expr {[near [lindex $box(map) 2] $east 0.001] && [near [lindex $box(map) 1] $south $lift]}] \
    "flush with the south-east corner of the core"

  # keep-outs
  set rows {}
  foreach row [$block getRows] {
    lappend rows [$row getBBox]
  }
  foreach key [array names macros] {
    set inst $macros($key)
    set halo [$inst getHalo]
    set margin [flow::dbu $design(keepout)]
    if {$halo eq "NULL"} {
      check "keep-out $key" 0 "no halo"
      continue
    }
    set wide [expr {[$halo xMin] >= $margin && [$halo yMin] >= $margin && [$halo xMax] >= $margin && [$halo yMax] >= $margin}]
    set outer [$inst getBBox]
    set x1 [expr {[$outer xMin] - [$halo xMin]}]
    set y1 [expr {[$outer yMin] - [$halo yMin]}]
    set x2 [expr {[$outer xMax] + [$halo xMax]}]
    set y2 [expr {[$outer yMax] + [$halo yMax]}]
    set inside 0
    foreach row $rows {
      if {[$row xMin] < $x2 && $x1 < [$row xMax] && [$row yMin] < $y2 && $y1 < [$row yMax]} {
        incr inside
      }
    }
    check "keep-out $key" [expr {$wide && $inside == 0}] "halo of at least $design(keepout) um, $inside rows inside it"
  }
}

# pins
set top_level [[$tech findLayer M7] getRoutingLevel]
set wrong {}
set wrong_layers {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {side patterns} $design(pin_sides) {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set pin_box [$bterm getBBox]
  if {[$pin_box xMin] == [$die xMin]} {
    set side west
  } elseif {[$pin_box xMax] == [$die xMax]} {
    set side east
  } elseif {[$pin_box yMin] == [$die yMin]} {
    set side south
  } elseif {[$pin_box yMax] == [$die yMax]} {
    set side north
  } else {
    set side none
  }
  incr counted
  if {$expected eq "" || $side ne $expected} {
    lappend wrong "$name on $side, expected [expr {$expected eq {} ? {no side} : $expected}]"
  }

  # A pin off every edge is held to the layer of the side it belongs to.
  set layer_side [expr {$side eq "none" ? $expected : $side}]
  set layer [expr {[dict exists $design(pin_layers) $layer_side] ? [dict get $design(pin_layers) $layer_side] : "none"}]
  foreach bpin [$bterm getBPins] {
    foreach pin_shape [$bpin getBoxes] {
      set shape_layer [$pin_shape getTechLayer]
      if {[$shape_layer getName] ne $layer || [$shape_layer getRoutingLevel] >= $top_level} {
        lappend wrong_layers "$name on [$shape_layer getName], expected $layer ($layer_side side)"
      }
    }
  }
}
check "pin sides" [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 9] {; }] : "$counted signal pins on their edges"}]
check "pin layers" [expr {[llength $wrong_layers] == 0}] [expr {[llength $wrong_layers]
  ? [join [lrange $wrong_layers 0 9] {; }]
  : "$counted signal pins on [join [lmap {side layer} $design(pin_layers) {string cat $side " " $layer}] {, }], none on M7 or above"}]

# supplies and layers
set supply_layers {}
foreach net_name $design(supplies) {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    lappend supply_layers none
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend supply_layers [[$shape getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
check "supply pins" [expr {$supply_layers eq "M9"}] "on $supply_layers"

set top_signal [lindex [split $design(signal_layers) -] 1]
set top_clock [lindex [split $design(clock_layers) -] 1]
check "routing layers" [expr {[[$tech findLayer $top_signal] getRoutingLevel] <= $top_level
                              && [[$tech findLayer $top_clock] getRoutingLevel] <= $top_level}] \
  "signals $design(signal_layers), clocks $design(clock_layers)"

# wiring above M7
# The supply nets' special wiring on M8 and M9 is the grid. Any other net,
# routed or special, and any signal pin above M7 is a fault. Vias count by
# their top layer.
set high [dict create]
set supply_shapes 0
set signal_shapes 0
set iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  set levels {}
  foreach swire [$net getSWires] {
    foreach special [$swire getWires] {
      if {[$special isVia]} {
        set via [$special getTechVia]
        if {$via eq "NULL"} {
          set via [$special getBlockVia]
        }
        lappend levels [[$via getTopLayer] getRoutingLevel]
      } else {
        lappend levels [[$special getTechLayer] getRoutingLevel]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend levels [[$via getTopLayer] getRoutingLevel]
        } else {
          lappend levels [[$shape getTechLayer] getRoutingLevel]
        }
      }
    }
  }
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach level $levels {
    if {$supply} {
      if {$level > $top_level} {
        incr supply_shapes
      }
    } else {
      incr signal_shapes
      if {$level > $top_level} {
        dict incr high "net [$net getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_shape [$bpin getBoxes] {
      if {[[$pin_shape getTechLayer] getRoutingLevel] > $top_level} {
        dict incr high "pin [$bterm getName]"
      }
    }
  }
}
set listed {}
dict for {owner number} $high {
  lappend listed "$owner $number"
}
check "upper layers" [expr {[dict size $high] == 0}] [expr {[dict size $high] == 0
  ? "$signal_shapes signal shapes on M7 and below, $supply_shapes supply shapes above it"
  : "signal metal above M7: [join [lrange $listed 0 9] {, }]"}]

# scan
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {[string match $design(flops) $master]} {
    set allowed 0
    foreach {master_pattern name_pattern} $design(scan_exempt) {
      if {[string match $master_pattern $master] && [string match $name_pattern $name]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      lappend plain $name
    }
  } elseif {[string match SDF* $master]} {
    lappend scan_flops $inst
  }
}
check "scan flops" [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, [llength $plain] plain flops outside the reset synchronizers"

# drivers are traced back through buffers and inverters
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return $inst
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return none
    }
    set net $input
  }
  return none
}

# clock port of a flop, traced back through buffers, inverters and clock gates
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}

set enables 0
set self_loops 0
set next [dict create]
foreach inst $scan_flops {
  set enable [[$inst findITerm SE] getNet]
  if {$enable ne "NULL" && [source_of $enable] eq "port $design(scan_enable)"} {
    incr enables
  }
  set shift [[$inst findITerm SI] getNet]
  if {$shift eq "NULL"} {
    continue
  }
  set from [source_of $shift]
  if {$from eq $inst} {
    incr self_loops
  } else {
    dict set next $from $inst
  }
}
check "scan enables" [expr {$enables == [llength $scan_flops]}] \
  "$enables of [llength $scan_flops] SE pins driven from $design(scan_enable)"

if {$self_loops == [llength $scan_flops]} {
  puts "note  scan chains: not stitched yet, every SI is on its own QN; chains not checked"
} else {
  set chained 0
  set chains 0
  set broken {}
  set traced [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
      continue
    }
    incr chains
    set current "port [$bterm getName]"
    set length 0
    set members {}
    while {[dict exists $next $current]} {
      set current [dict get $next $current]
      lappend members $current
      incr length
    }
    dict set traced $chain $members
    set end none
    if {$current ne "port [$bterm getName]"} {
      foreach bout [$block getBTerms] {
        if {[$bout getName] eq "scan_out\[$chain\]" && [source_of [$bout getNet]] eq $current} {
          set end ok
        }
      }
    }
    if {$end ne "ok"} {
      lappend broken $chain
    }
    incr chained $length
  }
  check "scan chains" [expr {[llength $broken] == 0 && $chained == [llength $scan_flops]}] \
    "$chains chains hold $chained of [llength $scan_flops] scan flops, broken: [expr {[llength $broken] ? $broken : {none}}]"

  # one clock a chain
  set mixed {}
  set by_clock [dict create]
  dict for {chain members} [lsort -stride 2 -integer -index 0 $traced] {
    set clocks [lsort -unique [lmap inst $members {clock_of $inst}]]
    if {[llength $clocks] != 1 || $clocks eq "none"} {
      lappend mixed "chain $chain on [expr {[llength $clocks] ? [join $clocks { and }] : {no flop}}]"
    } else {
      dict lappend by_clock $clocks $chain [llength $members]
    }
  }
  check "chain clocks" [expr {[llength $mixed] == 0}] [expr {[llength $mixed] ? [join $mixed {; }]
    : [join [lmap {clock lengths} $by_clock {string cat $clock ": chains " [join [dict keys $lengths] {, }]}] {; }]}]

  # equal lengths within a clock
  set uneven {}
  set spans {}
  dict for {clock lengths} $by_clock {
    set counts [dict values $lengths]
    set shortest [tcl::mathfunc::min {*}$counts]
    set longest [tcl::mathfunc::max {*}$counts]
    lappend spans "$clock $shortest to $longest"
    if {$longest - $shortest > 1} {
      lappend uneven $clock
    }
  }
  check "chain lengths" [expr {[dict size $by_clock] > 0 && [llength $uneven] == 0}] \
    "flops a chain, at most one apart on each clock: [join $spans {, }]"

  # No chain may end on a synchronizer flop, so that no first stage drives a
  # scan output beside its second stage.
  set sync_flops {*.meta$* u_core_reset.* u_ring_reset.*}
  set bad_ends {}
  dict for {chain members} [lsort -stride 2 -integer -index 0 $traced] {
    if {[llength $members] == 0} {
      continue
    }
    set last [string map {\\ ""} [[lindex $members end] getName]]
    foreach pattern $sync_flops {
      if {[string match $pattern $last]} {
        lappend bad_ends "chain $chain on $last"
      }
    }
  }
  check "chain ends" [expr {[llength $bad_ends] == 0}] [expr {[llength $bad_ends]
    ? "ending on a synchronizer flop: [join $bad_ends {; }]" : "[dict size $traced] chains end on no synchronizer flop"}]
}

finish
