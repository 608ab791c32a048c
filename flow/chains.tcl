# chains and their rules, as in the stitch
set chain_clocks {clk clk clk clk clk clk clk clk ring_clk}
set chain_no_end {*.meta$* u_core_reset.* u_ring_reset.*}

# A seam is priced at its wire plus this many um for each ps by which the
# capture side's clock can come after the launch side's.
set chain_hold_weight 5.0

# The hold check takes the capture branch below the last shared buffer late
# and the launch branch early, with the 5% derates of the constraints.
set chain_derate_ratio [expr {1.05 / 0.95}]

namespace eval chains {}

proc chains::name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc chains::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc chains::gap {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc chains::driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock input of a tree cell: A of a buffer or inverter, CLK of a clock gate
proc chains::clock_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# tree cells above a clock pin, nearest first, each with the clock's
# earliest arrival at its output
proc chains::ancestors {iterm} {
  set found {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $found]
    }
    set output [chains::driver $net]
    if {$output eq ""} {
      break
    }
    set inst [$output getInst]
    if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} {
      break
    }
    lappend found [$inst getName] [chains::arrival $output]
    set net [[chains::clock_input $inst] getNet]
  }
  flow::fail "no clock port above [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc chains::arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_min_rise]
}

# The hold cost of a seam from group a to group b, from the arrivals below
# the buffer that both branches share.
proc chains::seam_cost {a b} {
  variable groups
  set shared [dict get $groups $b ancestors]
  foreach {inst arrival} [dict get $groups $a ancestors] {
    if {[dict exists $shared $inst]} {
      set launch [expr {[dict get $groups $a arrival] - $arrival}]
      set capture [expr {[dict get $groups $b arrival] - $arrival}]
      return [expr {$::chain_derate_ratio * $capture - $launch}]
    }
  }
  flow::fail "groups $a and $b share no clock buffer"
}

# Open path through points from start to a fixed end, improved by reversing
# segments while that shortens it. points is a list of {x y}, and the first
# point and the end stay in place.
proc chains::short_path {points end} {
  set count [llength $points]
  set order 0
  set left {}
  for {set i 1} {$i < $count} {incr i} {
    lappend left $i
  }
  while {[llength $left] > 0} {
    set here [lindex $points [lindex $order end]]
    set best 0
    set best_gap ""
    for {set i 0} {$i < [llength $left]} {incr i} {
      set gap [chains::gap $here [lindex $points [lindex $left $i]]]
      if {$best_gap eq "" || $gap < $best_gap} {
        set best $i
        set best_gap $gap
      }
    }
    lappend order [lindex $left $best]
    set left [lreplace $left $best $best]
  }
  set path [lmap i $order {lindex $points $i}]
  lappend path $end
  set improved 1
  for {set pass 0} {$improved && $pass < 20} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count - 1} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set before [lindex $path [expr {$i - 1}]]
        set after [lindex $path [expr {$j + 1}]]
        set first [lindex $path $i]
        set last [lindex $path $j]
        set change [expr {[chains::gap $before $last] + [chains::gap $first $after]
                          - [chains::gap $before $first] - [chains::gap $last $after]}]
        if {$change < 0} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set order [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
          set improved 1
        }
      }
    }
  }
  return $order
}

# Order of a chain's groups from the scan input to the scan output, by wire
# between group centres and the hold cost of each seam. A greedy path is
# improved by moving runs of up to three groups and by reversing segments.
proc chains::group_order {keys start end} {
  variable groups
  set count [llength $keys]
  # cost table, with the scan input as node -1 and the output as node count
  for {set i 0} {$i < $count} {incr i} {
    set a [lindex $keys $i]
    set from [dict get $groups $a center]
    set cost(-1,$i) [chains::gap $start $from]
    set cost($i,$count) [chains::gap $from $end]
    for {set j 0} {$j < $count} {incr j} {
      if {$i == $j} {
        continue
      }
      set b [lindex $keys $j]
      set hold [chains::seam_cost $a $b]
      set cost($i,$j) [expr {[chains::gap $from [dict get $groups $b center]]
                            + $::chain_hold_weight * [flow::dbu 1] * max(0.0, $hold)}]
    }
  }
  set order {}
  set left {}
  for {set i 0} {$i < $count} {incr i} {
    lappend left $i
  }
  set here -1
  while {[llength $left] > 0} {
    set best 0
    for {set k 1} {$k < [llength $left]} {incr k} {
      if {$cost($here,[lindex $left $k]) < $cost($here,[lindex $left $best])} {
        set best $k
      }
    }
    set here [lindex $left $best]
    lappend order $here
    set left [lreplace $left $best $best]
  }

  set cost(-1,$count) [chains::gap $start $end]
  set improved 1
  for {set pass 0} {$improved && $pass < 5000} {incr pass} {
    set improved 0
    set path [list -1 {*}$order $count]
    # a run i..j moved to between k and k + 1, positions in path
    for {set i 1} {$i <= $count && !$improved} {incr i} {
      for {set j $i} {$j < $i + 3 && $j <= $count && !$improved} {incr j} {
        set p [lindex $path [expr {$i - 1}]]
        set f [lindex $path $i]
        set l [lindex $path $j]
        set n [lindex $path [expr {$j + 1}]]
        set removed [expr {$cost($p,$n) - $cost($p,$f) - $cost($l,$n)}]
        for {set k 0} {$k <= $count} {incr k} {
          if {$k >= $i - 1 && $k <= $j} {
            continue
          }
          set a [lindex $path $k]
          set b [lindex $path [expr {$k + 1}]]
          if {$removed + $cost($a,$f) + $cost($l,$b) - $cost($a,$b) < -1e-6} {
            set run [lrange $path $i $j]
            set at [expr {$k < $i ? $k + 1 : $k + 1 - ($j - $i + 1)}]
            set path [linsert [lreplace $path $i $j] $at {*}$run]
            set improved 1
            break
          }
        }
      }
    }

    # a segment i..j reversed, its inner seams from running sums both ways
    set forward {0 0}
    set backward {0 0}
    for {set t 1} {$t < $count} {incr t} {
      set a [lindex $path $t]
      set b [lindex $path [expr {$t + 1}]]
      lappend forward [expr {[lindex $forward end] + $cost($a,$b)}]
      lappend backward [expr {[lindex $backward end] + $cost($b,$a)}]
    }
    for {set i 1} {$i < $count && !$improved} {incr i} {
      set p [lindex $path [expr {$i - 1}]]
      set f [lindex $path $i]
      for {set j [expr {$i + 1}]} {$j <= $count && !$improved} {incr j} {
        set l [lindex $path $j]
        set n [lindex $path [expr {$j + 1}]]
        set old [expr {$cost($p,$f) + $cost($l,$n) + [lindex $forward $j] - [lindex $forward $i]}]
        set new [expr {$cost($p,$l) + $cost($f,$n) + [lindex $backward $j] - [lindex $backward $i]}]
        if {$new < $old - 1e-6} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set improved 1
        }
      }
    }
    set order [lrange $path 1 end-1]
  }
  return [lmap i $order {lindex $keys $i}]
}

proc chains::no_end {inst} {
  foreach pattern $::chain_no_end {
    if {[string match $pattern [chains::name $inst]]} {
      return 1
    }
  }
  return 0
}

# Seams, seams towards a later clock and SI wire, over the chains as the
# netlist holds them. A link is measured between cell centres.
proc chains::figures {flops outputs} {
  variable group_of
  set seams 0
  set later 0
  set wire 0
  foreach inst $flops {
    set driver [chains::driver [[$inst findITerm SI] getNet]]
    set from [$driver getInst]
    set wire [expr {$wire + [chains::gap [chains::center $from] [chains::center $inst]]}]
    if {[dict exists $group_of $from] && [dict get $group_of $from] ne [dict get $group_of $inst]} {
      incr seams
      if {[chains::arrival [$inst findITerm CLK]] > [chains::arrival [$from findITerm CLK]]} {
        incr later
      }
    }
  }
  foreach buffer $outputs {
    set from [[chains::driver [[$buffer findITerm A] getNet]] getInst]
    set wire [expr {$wire + [chains::gap [chains::center $from] [chains::center $buffer]]}]
  }
  return [list $seams $later [flow::um $wire]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# groups by clock and clock driver
set chains::groups [dict create]
set chains::group_of [dict create]
set group_flops [dict create]
set chain_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  lassign [chains::ancestors $clock_pin] clock ancestors
  if {$clock ni $chain_clocks} {
    flow::fail "scan flop [chains::name $inst] is clocked from '$clock', which has no chain"
  }
  set key [lindex $ancestors 0]
  dict set chains::groups $key clock $clock
  dict set chains::groups $key ancestors $ancestors
  dict lappend group_flops $key [list $inst {*}[chains::center $inst] [chains::arrival $clock_pin]]
  dict set chains::group_of $inst $key
  dict lappend chain_flops $clock $inst
}
dict for {key flops} $group_flops {
  set count [llength $flops]
  set x 0
  set y 0
  set arrival 0.0
  foreach flop $flops {
    lassign $flop inst flop_x flop_y flop_arrival
    incr x $flop_x
    incr y $flop_y
    set arrival [expr {$arrival + $flop_arrival}]
  }
  dict set chains::groups $key center [list [expr {$x / $count}] [expr {$y / $count}]]
  dict set chains::groups $key arrival [expr {$arrival / $count}]
}

# ports and their buffers
set chain_inputs {}
set chain_outputs {}
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    flow::fail "no port scan_in\[$index\] or scan_out\[$index\]"
  }
  set loads [lmap iterm [[$scan_in getNet] getITerms] {$iterm getInst}]
  if {[llength $loads] != 1} {
    flow::fail "scan_in\[$index\] reaches [llength $loads] cells, not its buffer alone"
  }
  lappend chain_inputs [lindex $loads 0]
  lappend chain_outputs [[chains::driver [$scan_out getNet]] getInst]
}
set all_scan_flops [concat {*}[dict values $chain_flops]]
lassign [chains::figures $all_scan_flops $chain_outputs] seams later wire
puts [format "chains: from the stitch, %d seams between leaf groups, %d of them from an earlier to a later arrival, SI wire estimate %.0f um" \
  $seams $later $wire]

# Each clock's groups are cut into vertical stripes of equal flop count, one
# a chain, by the groups' centres. A group on a cut is split by x.
set chain_pieces [dict create]
foreach clock [lsort -unique $chain_clocks] {
  set indexes [lsearch -all -exact $chain_clocks $clock]
  set centers {}
  dict for {key group} $chains::groups {
    if {[dict get $group clock] eq $clock} {
      lappend centers [list $key {*}[dict get $group center]]
    }
  }
  set ordered {}
  foreach center [lsort -integer -index 1 [lsort -integer -index 2 $centers]] {
    set key [lindex $center 0]
    foreach flop [lsort -integer -index 1 [dict get $group_flops $key]] {
      lappend ordered [list $key {*}$flop]
    }
  }
  set count [llength $ordered]
  set parts [llength $indexes]
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set end [expr {(($part + 1) * $count) / $parts}]
    set pieces [dict create]
    foreach flop [lrange $ordered $start [expr {$end - 1}]] {
      dict lappend pieces [lindex $flop 0] [lrange $flop 1 end]
    }
    dict set chain_pieces [lindex $indexes $part] $pieces
    set start $end
  }
}

# order within each chain
# Whole groups follow one another. A group is entered at the flop nearest
# the one before it and left towards the centre of the next group.
set chain_orders [dict create]
dict for {index pieces} $chain_pieces {
  set start [chains::center [lindex $chain_inputs $index]]
  set end [chains::center [lindex $chain_outputs $index]]
  set keys [chains::group_order [dict keys $pieces] $start $end]
  set order {}
  set here $start
  for {set k 0} {$k < [llength $keys]} {incr k} {
    set flops [dict get $pieces [lindex $keys $k]]
    set next [expr {$k + 1 < [llength $keys] ? [dict get $chains::groups [lindex $keys [expr {$k + 1}]] center] : $end}]
    set entry 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
      if {[chains::gap $here [lrange [lindex $flops $i] 1 2]] < [chains::gap $here [lrange [lindex $flops $entry] 1 2]]} {
        set entry $i
      }
    }
    set flops [list [lindex $flops $entry] {*}[lreplace $flops $entry $entry]]
    set path [chains::short_path [lmap flop $flops {lrange $flop 1 2}] $next]
    foreach i $path {
      lappend order [lindex $flops $i 0]
    }
    set here [lrange [lindex $flops [lindex $path end]] 1 2]
  }

  # The last flop that may end the chain goes to its end, so that no
  # synchronizer's first stage drives scan_out.
  if {[chains::no_end [lindex $order end]]} {
    for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
      if {![chains::no_end [lindex $order $i]]} {
        break
      }
    }
    if {$i < 0} {
      flow::fail "chain $index holds only synchronizer flops"
    }
    set order [linsert [lreplace $order $i $i] end [lindex $order $i]]
  }
  dict set chain_orders $index $order
}

# stitch again
# The location stitch stands until the tree is built, so that placement and
# the tree see realistic SI loads. Every SI and scan_out buffer input now
# moves to its new driver. The scan_out buffers are released from the
# repairs' keep list for the move only. Buffers that then drive nothing are
# removed with their nets.
set chain_old_nets {}
set table [open [file join [flow::stage_dir cts] chains.tsv] w]
puts $table "chain\tposition\tinstance\tclock"
dict for {index order} [lsort -stride 2 -integer -index 0 $chain_orders] {
  set previous [[[lindex $chain_inputs $index] findITerm Y] getNet]
  set position 0
  foreach inst $order {
    set shift [$inst findITerm SI]
    lappend chain_old_nets [$shift getNet]
    $shift disconnect
    $shift connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[chains::name $inst]_scan"]
      $output connect $net
    }
    set previous [$output getNet]
    puts $table "$index\t$position\t[chains::name $inst]\t[lindex $chain_clocks $index]"
    incr position
  }
  set buffer [lindex $chain_outputs $index]
  set buffer_input [$buffer findITerm A]
  lappend chain_old_nets [$buffer_input getNet]
  $buffer setDoNotTouch 0
  $buffer_input disconnect
  $buffer_input connect $previous
  $buffer setDoNotTouch 1
}
close $table

set removed 0
set nets [lsort -unique $chain_old_nets]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  set output [chains::driver $net]
  if {$loads > 0 || $output eq ""} {
    continue
  }
  set inst [$output getInst]
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set upstream [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$upstream ne "NULL"} {
    lappend nets $upstream
  }
}

estimate_parasitics -placement
lassign [chains::figures $all_scan_flops $chain_outputs] seams later wire
puts [format "chains: %d seams between leaf groups, %d of them from an earlier to a later arrival, SI wire estimate %.0f um, %d buffers removed" \
  $seams $later $wire $removed]
set lengths {}
dict for {index order} [lsort -stride 2 -integer -index 0 $chain_orders] {
  lappend lengths $index=[llength $order]
}
puts "chains: lengths [join $lengths {, }]"
