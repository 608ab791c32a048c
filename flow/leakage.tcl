set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib.tcl
source $flow_dir/corners.tcl
set block_dir $flow_dir/[flow::env FLOW_BLOCK]
source $block_dir/setup.tcl
set_thread_count $design(threads)
set reports [flow::stage_dir leakage]
file mkdir $reports

# The session extracts, which drops the router's patches, so it writes no
# database. finish.tcl applies the swap list to the routed database.
flow::load_corners capture_eco
flow::extract $reports/$design(top).spef
set ::clock_tree_built 1
flow::read_constraints
set_propagated_clock [all_clocks]
file mkdir $reports/before
flow::report_corners "leakage: before the swap," $reports/before
set block [ord::get_db_block]

# guards in ps
# Sign-off has read setup at SS 6 to 13 ps better than the flow, and must
# stay at +20 ps or more, so the flow keeps +25 ps. Hold may not fall below
# its worst value before the swap at either corner.
set setup_guard 25.0
set setup_before [worst_slack -corner ss -max]
set hold_guard [dict create]
foreach corner {ss ff} {
  dict set hold_guard $corner [expr {[worst_slack -corner $corner -min] - 0.01}]
}
proc electrical_counts {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}
set electrical_before [electrical_counts]

# cells of the clock trees
proc clock_cells {} {
  set block [ord::get_db_block]
  set found [dict create]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL"} {
        flow::fail "clock [get_name $clock] has a source that is not a port"
      }
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [dict exists $found [$inst getName]]
          || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      dict set found [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# candidates
# The clock trees, clock gates, port buffers, macros and physical cells keep
# their masters, and so do the flops. A flop of another flavour loads its
# clock net differently, which moves the clock arrivals that the port
# budgets count from. With flops swapped, hold on the CSI inputs at FF fell
# from +6.3 to +5.7 ps at sign-off while the flow still read +9.6 ps. The
# spare gates keep LVT, because a metal change cannot alter their masters.
set clock_tree [clock_cells]
set kept 0
set spares 0
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $design(spares) [$inst getName]]} {
    incr spares
    continue
  }
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}
      || ![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour]} {
    continue
  }
  if {[dict exists $clock_tree [$inst getName]] || [regexp {^(ICG|SDF|DFF)} $master] || [$inst isDoNotTouch]} {
    incr kept
    continue
  }
  lappend candidates $inst
}
puts "leakage: [llength $candidates] candidates, $kept kept (clock trees, clock gates, flops, port buffers), $spares spare cells left out"

set ss_scene ""
foreach scene [sta::scenes] {
  if {[$scene name] eq "ss"} {
    set ss_scene $scene
  }
}
if {$ss_scene eq ""} {
  flow::fail "no scene ss"
}

proc leakage_of {inst} {
  return [lindex [sta::instance_power [sta::db_inst_to_sta $inst] $::ss_scene] 2]
}

proc cell_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [sta::db_inst_to_sta $inst]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc swap_to {inst flavour} {
  regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> base
  replace_cell [sta::db_inst_to_sta $inst] ${base}_ASAP7_75t_$flavour
}

set leakage_before 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set leakage_before [expr {$leakage_before + [leakage_of $inst]}]
  }
}

proc failing_paths {} {
  set paths [find_timing_paths -corner ss -path_delay max -slack_max $::setup_guard \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach corner {ss ff} {
    lappend paths {*}[find_timing_paths -corner $corner -path_delay min \
      -slack_max [dict get $::hold_guard $corner] \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  }
  return $paths
}

proc revert {inst} {
  set name [$inst getName]
  swap_to $inst [dict get $::original $name]
  dict unset ::round $name
  dict unset ::swapped $name
  dict set ::locked $name 1
}

# cells of a path, and the drivers of its cells' other inputs. A hold path
# also takes the other loads of its nets, whose smaller pins speed it up.
proc path_cells {end} {
  set hold [expr {[$end min_max] eq "min"}]
  set on_path [dict create]
  foreach pin [[$end path] pins] {
    if {![$pin is_top_level_port]} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      dict set on_path [$inst getName] $inst
    }
  }
  set beside [dict create]
  dict for {name inst} $on_path {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {($hold || [$other isOutputSignal]) && ![dict exists $on_path [$neighbour getName]]} {
          dict set beside [$neighbour getName] $neighbour
        }
      }
    }
  }
  return [list $on_path $beside]
}

# A path below its guard sends back the cells of this round on it. A path
# without any is slowed from beside it, because a slower input of a cell on
# it raises the cell's output slew, and a smaller load pin speeds up a hold
# path. The cells of this round beside it go back then, and failing those,
# swapped cells of earlier rounds on it and beside it. A path with none at
# all was below its guard before the swap.
proc revert_failing {} {
  set reverted 0
  while {1} {
    set fixed 0
    foreach end [failing_paths] {
      lassign [path_cells $end] on_path beside
      foreach {cells swaps} [list $on_path $::round $beside $::round $on_path $::swapped $beside $::swapped] {
        set found {}
        dict for {name inst} $cells {
          if {[dict exists $swaps $name]} {
            lappend found $inst
          }
        }
        if {[llength $found] > 0} {
          break
        }
      }
      foreach inst $found {
        if {[dict exists $::swapped [$inst getName]]} {
          revert $inst
          incr fixed
        }
      }
    }
    if {$fixed == 0} {
      break
    }
    incr reverted $fixed
  }
  return $reverted
}

# The timer names only the worst pin of each kind, so a round that raised a
# slew, capacitance or fanout count goes back whole.
proc revert_electrical {} {
  set worse 0
  foreach now [electrical_counts] before $::electrical_before {
    if {$now > $before} {
      set worse 1
    }
  }
  if {!$worse} {
    return 0
  }
  set reverted 0
  dict for {name flavour} $::round {
    if {[dict exists $::swapped $name]} {
      revert [[ord::get_db_block] findInst $name]
      incr reverted
    }
  }
  return $reverted
}

# swap by slack
# Every candidate whose worst setup slack is above a round's floor moves to
# the target flavour at once, timing is updated, and the cells that broke a
# guard go back for good. Straight to RVT first, then SLVT cells that had to
# go back try LVT.
set original [dict create]
set swapped [dict create]
set locked [dict create]
foreach inst $candidates {
  regexp {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> flavour
  dict set original [$inst getName] $flavour
}
set floors {300 200 150 120 100 80 65 55 45 38 32 28 25}

foreach target {R L} {
  if {$target eq "L"} {
    set locked [dict create]
  }
  foreach floor $floors {
    set round [dict create]
    foreach inst $candidates {
      set name [$inst getName]
      set flavour [dict get $original $name]
      if {[dict exists $swapped $name] || [dict exists $locked $name] || ($target eq "L" && $flavour ne "SL")} {
        continue
      }
      if {[cell_slack $inst] >= $floor} {
        dict set round $name $flavour
      }
    }
    if {[dict size $round] == 0} {
      continue
    }
    dict for {name flavour} $round {
      swap_to [$block findInst $name] $target
      dict set swapped $name $target
    }
    set tried [dict size $round]
    set back [revert_failing]
    incr back [revert_electrical]
    puts [format "leakage: to %s above %d ps, %d swapped, %d back, worst setup ss %.1f ps, hold ff %.1f ps" \
      $target $floor $tried $back [worst_slack -corner ss -max] [worst_slack -corner ff -min]]
    flush stdout
  }
}

# second pass, one batch at a time
# A round swaps every cell of a deep path at once, so the path falls below
# its guard and all of them go back, although it has room for some. A level
# may give its SLVT cells left over a second pass (design(leakage_retry):
# slack floor in ps and batch size), in order of slack: a batch moves to LVT,
# and if any guard breaks it goes back and its cells are tried one at a time.
if {[info exists design(leakage_retry)]} {
  lassign $design(leakage_retry) retry_floor retry_batch
  set retry {}
  foreach inst $candidates {
    set name [$inst getName]
    if {[dict get $original $name] eq "SL" && ![dict exists $swapped $name]} {
      set slack [cell_slack $inst]
      if {$slack >= $retry_floor} {
        lappend retry [list $slack $inst]
      }
    }
  }
  set retry [lmap entry [lsort -real -decreasing -index 0 $retry] {lindex $entry 1}]
  # Paths already under a guard before this pass may not lose more, summed
  # for setup at SS and for hold at each corner.
  proc shortfall {} {
    set totals {}
    set checks [list ss max $::setup_guard]
    foreach corner {ss ff} {
      lappend checks $corner min [dict get $::hold_guard $corner]
    }
    foreach {corner delay guard} $checks {
      set total 0.0
      foreach path [find_timing_paths -corner $corner -path_delay $delay -slack_max $guard \
          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set total [expr {$total + $guard - [get_property $path slack]}]
      }
      lappend totals $total
    }
    return $totals
  }
  set ::retry_shortfall [shortfall]
  proc try_swaps {insts} {
    foreach inst $insts {
      swap_to $inst L
    }
    set broken 0
    foreach now [shortfall] before $::retry_shortfall {
      if {$now > $before + 0.01} {
        set broken 1
      }
    }
    foreach now [electrical_counts] before $::electrical_before {
      if {$now > $before} {
        set broken 1
      }
    }
    if {$broken} {
      foreach inst $insts {
        swap_to $inst SL
      }
      return 0
    }
    foreach inst $insts {
      dict set ::swapped [$inst getName] L
    }
    return 1
  }
  set kept_retry 0
  set tried_retry [llength $retry]
  for {set first 0} {$first < [llength $retry]} {incr first $retry_batch} {
    set batch [lrange $retry $first [expr {$first + $retry_batch - 1}]]
    if {[try_swaps $batch]} {
      incr kept_retry [llength $batch]
      continue
    }
    foreach inst $batch {
      incr kept_retry [try_swaps [list $inst]]
    }
  }
  puts [format "leakage: second pass above %s ps, %d SLVT cells tried, %d to LVT, worst setup ss %.1f ps, hold ff %.1f ps" \
    $retry_floor $tried_retry $kept_retry [worst_slack -corner ss -max] [worst_slack -corner ff -min]]
}

# swap list
# It takes its name only once the checks below have passed, so that a
# failed stage leaves no list for finish.tcl.
set counts [dict create]
set handle [open $reports/swaps.tsv.new w]
puts $handle "instance\told_master\tnew_master"
set leakage_after 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set leakage_after [expr {$leakage_after + [leakage_of $inst]}]
  set name [$inst getName]
  if {![dict exists $swapped $name]} {
    continue
  }
  set from [dict get $original $name]
  set to [dict get $swapped $name]
  regexp {^(.*)_ASAP7_75t_} [$master getName] -> base
  puts $handle "$name\t${base}_ASAP7_75t_$from\t[$master getName]"
  dict incr counts "$from->$to"
}
close $handle

# checks after the swap
file mkdir $reports/after
flow::report_corners "leakage: after the swap," $reports/after
set setup [worst_slack -corner ss -max]
set hold [worst_slack -corner ff -min]
if {$setup < min($setup_guard, $setup_before) - 0.01} {
  flow::fail [format "worst setup at SS is %.1f ps after the swap" $setup]
}
foreach corner {ss ff} {
  if {[worst_slack -corner $corner -min] < [dict get $hold_guard $corner]} {
    flow::fail "worst hold at $corner fell below its value before the swap"
  }
}
foreach now [electrical_counts] before $electrical_before {
  if {$now > $before} {
    flow::fail "slew, capacitance and fanout violations went from $electrical_before to [electrical_counts]"
  }
}

file rename -force $reports/swaps.tsv.new $reports/swaps.tsv

set detail {}
foreach key {SL->R L->R SL->L} {
  lappend detail "$key [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]"
}
puts [format "leakage: %d cells swapped (%s), worst setup ss %.1f ps, hold ff %.1f ps, leakage estimate %.1f uW before, %.1f uW after at SS" \
  [dict size $swapped] [join $detail {, }] $setup $hold \
  [expr {$leakage_before * 1e6}] [expr {$leakage_after * 1e6}]]
