set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib.tcl
set block_dir $flow_dir/[flow::env FLOW_BLOCK]
source $block_dir/setup.tcl
set_thread_count $design(threads)
set reports [flow::stage_dir stitch]
file mkdir $reports

flow::load place
flow::read_constraints
flow::set_wire_values
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
set_dont_use $design(dont_use)
set block [ord::get_db_block]

# chains
# Chains 0 to 7 share the flops of clk, and chain 8 takes those of ring_clk.
# No chain ends on a synchronizer flop, so that no first stage drives
# scan_out beside its second stage.
set chain_clocks {clk clk clk clk clk clk clk clk ring_clk}
set no_end_patterns {*.meta$* u_core_reset.* u_ring_reset.*}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# clock of a pin, traced back through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [input_net $inst]
    } else {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Flops go up the west half of their area in short rows that alternate in
# direction, and come down the east half, so that a chain starts and ends
# near the south edge, where its ports are.
proc serpentine {flops band} {
  set points [lmap inst $flops {list $inst {*}[center $inst]}]
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach side [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {up down} {
    set rows [dict create]
    foreach point $side {
      dict lappend rows [expr {[lindex $point 2] / $band}] $point
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      set flip [expr {!$flip}]
      lappend order {*}[lmap point $row {lindex $point 0}]
    }
  }
  return $order
}

proc is_no_end {inst} {
  foreach pattern $::no_end_patterns {
    if {[string match $pattern [plain_name $inst]]} {
      return 1
    }
  }
  return 0
}

# sort the scan flops by clock
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock ni $chain_clocks} {
    flow::fail "scan flop [plain_name $inst] is clocked from '$clock', which has no chain"
  }
  dict lappend by_clock $clock $inst
}

# split each clock's flops into equal vertical stripes, one a chain
set band [flow::dbu [expr {2 * 0.27}]]
set chains {}
foreach clock [lsort -unique $chain_clocks] {
  set indexes {}
  for {set i 0} {$i < [llength $chain_clocks]} {incr i} {
    if {[lindex $chain_clocks $i] eq $clock} {
      lappend indexes $i
    }
  }
  set flops [lmap inst [dict get $by_clock $clock] {list $inst [lindex [center $inst] 0]}]
  set flops [lmap item [lsort -integer -index 1 $flops] {lindex $item 0}]
  set count [llength $flops]
  set parts [llength $indexes]
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set end [expr {(($part + 1) * $count) / $parts}]
    dict set chains [lindex $indexes $part] [serpentine [lrange $flops $start [expr {$end - 1}]] $band]
    set start $end
  }
}

# move the last flop that may end a chain to its end
dict for {index order} $chains {
  if {[is_no_end [lindex $order end]]} {
    for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
      if {![is_no_end [lindex $order $i]]} {
        break
      }
    }
    if {$i < 0} {
      flow::fail "chain $index holds only synchronizer flops"
    }
    set last [lindex $order $i]
    set order [linsert [lreplace $order $i $i] end $last]
    dict set chains $index $order
  }
}

# The scan outputs are tied low in the RTL. The tie and the buffers behind
# it are removed, and a new buffer drives the port from the last flop.
proc free_output {bterm} {
  set net [$bterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|TIE)} $master]} {
      flow::fail "[$bterm getName] is driven by [plain_name $inst] ($master), not by a tie"
    }
    set upstream [input_net $inst]
    odb::dbInst_destroy $inst
    if {$net ne [$bterm getNet] && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    if {$upstream eq "NULL" || [llength [$upstream getITerms]] != 1} {
      return
    }
    set net $upstream
  }
}

# buffer beside a port, on its own net
proc port_buffer {bterm} {
  set label [string map {[ _ ] ""} [$bterm getName]]
  set inst [odb::dbInst_create [ord::get_db_block] $::port_buffer_master ${label}_buffer]
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return [list $inst [odb::dbNet_create [ord::get_db_block] ${label}_buffered]]
}

proc buffer_input {bterm} {
  set net [$bterm getNet]
  lassign [port_buffer $bterm] inst buffered
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $buffered
  $inst setDoNotTouch 1
}

proc buffer_output {bterm driver_net} {
  lassign [port_buffer $bterm] inst buffered
  odb::dbNet_destroy $buffered
  [$inst findITerm A] connect $driver_net
  [$inst findITerm Y] connect [$bterm getNet]
  $inst setDoNotTouch 1
}

set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set table [open $reports/chains.tsv w]
puts $table "chain\tposition\tinstance\tclock"
set lengths {}
dict for {index order} [lsort -stride 2 -integer -index 0 $chains] {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    flow::fail "no port scan_in\[$index\] or scan_out\[$index\]"
  }
  set previous [$scan_in getNet]
  set position 0
  foreach inst $order {
    set shift [$inst findITerm SI]
    $shift disconnect
    $shift connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $table "$index\t$position\t[plain_name $inst]\t[lindex $chain_clocks $index]"
    incr position
  }
  free_output $scan_out
  buffer_input $scan_in
  buffer_output $scan_out $previous
  lappend lengths $index [llength $order]
}
close $table

# port buffers
# Every other port that an input of logic or a flop reads, or that logic
# drives, gets a buffer of its own. Port buffers are kept from the later
# repairs, which removed one on ring_rst_n in an earlier run, and so are the
# buffers and inverters that already stood at a port.
set buffered_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $chain_clocks
      || [string match scan_* $name]} {
    continue
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set beside {}
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] != $input} {
      lappend beside [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
  }
  if {!$bare} {
    foreach inst $beside {
      $inst setDoNotTouch 1
    }
    continue
  }
  if {$input} {
    buffer_input $bterm
  } else {
    set driver [driver_of $net]
    set driven [odb::dbNet_create $block [string map {[ _ ] ""} $name]_driver]
    $driver disconnect
    $driver connect $driven
    buffer_output $bterm $driven
  }
  lappend buffered_ports $name
}
puts "stitch: [llength $buffered_ports] ports buffered"
global_connect

# buffer trees
# scan_en reaches every scan flop and clock gate, and test_mode the reset
# bypass of both synchronizers. The flow times both at the core period, so
# placement has already buffered scan_en, and repair_design keeps both trees
# and the new nets within their limits.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

flow::check_supplies
flow::check_unconstrained $reports/unconstrained.rpt

set by_length [dict create]
foreach {index length} $lengths {
  dict lappend by_length [lindex $chain_clocks $index] $length
}
dict for {clock counts} $by_length {
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    flow::fail "chains on $clock differ in length: $lengths"
  }
}
puts "stitch: chain lengths [join [lmap {index length} $lengths {string cat $index=$length}] {, }]"
flow::hook stitch_done

flow::save stitch
