set block [ord::get_db_block]

# SRAM clock pins
# Left on the clock, the SRAMs would get a macro tree of their own, clocked
# well ahead of the flops that they talk to. Their clock pins are taken off
# before the tree is built, and each gets a buffer of its own beside the
# nearest leaf buffer of the register tree, on that buffer's input. A pin
# loads 25 fF, more than a leaf can take on top of its flops within the
# 60 ps slew limit at the typical corner.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && $net ne "NULL"} {
      lappend sram_clocks $iterm [$net getName]
      $iterm disconnect
    }
  }
}

# tree
# The tree is routed on M4 to M7, so its wires are estimated as M5 and not
# with the platform's mean of 51 ohm/um for clock wires.
set_wire_rc -clock -layer M5
set clock_tree_options {
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  -root_buf BUFx16f_ASAP7_75t_L
}
flow::hook clock_tree
clock_tree_synthesis {*}$clock_tree_options

# leaf buffers of the register tree, below buffers alone
proc leaf_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
        lappend found $inst
        break
      }
    }
    lappend found {*}[leaf_buffers $output]
  }
  return $found
}

proc distance {iterm inst} {
  set pin [$iterm getBBox]
  set box [$inst getBBox]
  return [expr {abs([$pin xMin] - [$box xMin]) + abs([$pin yMin] - [$box yMin])}]
}

set sram_clock_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach {iterm net_name} $sram_clocks {
  set leaves [leaf_buffers [$block findNet $net_name]]
  if {[llength $leaves] == 0} {
    flow::fail "$net_name has no register leaf for [[$iterm getInst] getName]"
  }
  lassign [lindex [lsort -real -index 1 [lmap leaf $leaves {list $leaf [distance $iterm $leaf]}]] 0] leaf gap
  set label [string map {. _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  set buffer [odb::dbInst_create $block $sram_clock_master ${label}_buffer]
  set net [odb::dbNet_create $block $label]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s/%s beside %s, %.1f um from the pin" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$leaf getName] [flow::um $gap]]
}

global_connect
