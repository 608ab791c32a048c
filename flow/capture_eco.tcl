set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib.tcl
source $flow_dir/corners.tcl
set block_dir $flow_dir/[flow::env FLOW_BLOCK]
source $block_dir/setup.tcl
source $block_dir/capture_eco.tcl
set_thread_count $design(threads)
set reports [flow::stage_dir capture_eco]
file mkdir $reports

flow::load_corners route
flow::set_wire_values
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
set block [ord::get_db_block]

# clears of the reset synchronizers
# In capture mode the resets are tester inputs on their own clocks. Each
# reset reaches its synchronizer's clears through a few buffers, whose delay
# falls short of the clears' removal check at FF. One delay cell ahead of the
# clears adds the rest without touching the bypass.
set delays {}
foreach {port prefix} $design(reset_synchronizers) {
  set pins {}
  foreach inst [$block getInsts] {
    if {[string match $prefix.* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq $design(reset_clear_pin)} {
          lappend pins $iterm
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    flow::fail "no $design(reset_clear_pin) pin in $prefix"
  }

  # Repair can split the clears over buffers of their own when the flops
  # stand apart. Each such net then gets its delay cell.
  set nets [lsort -unique [lmap iterm $pins {$iterm getNet}]]
  set group 0
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nets] {
    set loads [lmap iterm $pins {if {[$iterm getNet] eq $net} {set iterm} else continue}]
    set key [expr {$group == 0 ? $prefix : "${prefix}_$group"}]
    dict set delays $key [list $port $loads $net]
    incr group
  }
}

# room beside the clears
# The fill in a window about the clears is taken out, the delay cell is
# legalized there with every other cell locked, and the gaps are filled again.
global_route -start_incremental
set window [flow::dbu $design(capture_eco_window)]
set removed 0
set centres {}
dict for {prefix entry} $delays {
  lassign $entry port pins net
  set x 0
  set y 0
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  dict set centres $prefix [list $x $y]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x - $window && [$box xMin] < $x + $window && [$box yMax] > $y - $window
        && [$box yMin] < $y + $window} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}

set held {}
foreach inst [$block getInsts] {
  dict set held [$inst getName] [$inst getPlacementStatus]
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}

set delay_cell [get_lib_cells */$design(capture_delay_cell)]
set touched {}
dict for {prefix entry} $delays {
  lassign $entry port pins net
  lassign [dict get $centres $prefix] x y
  set loads [lmap iterm $pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set name capture_delay_[string map {. _} $prefix]
  insert_buffer -buffer_cell $delay_cell -load_pins $loads -location [list [flow::um $x] [flow::um $y]] \
    -buffer_name $name -net_name ${name}_net
  lappend touched $net
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $held $name]} {
    $inst setPlacementStatus [dict get $held $name]
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        lappend touched [$iterm getNet]
      }
    }
    lassign [$inst getLocation] x y
    puts "capture_eco: $name ([[$inst getMaster] getName]) at [flow::um $x] [flow::um $y] um"
  }
}
check_placement -verbose

set fill_cells {}
foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1} {
  lappend fill_cells ${size}_ASAP7_75t_R
}
foreach vt $design(vts) {
  foreach size {FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
puts "capture_eco: $removed fill cells taken out and the gaps filled again"

# routes of the changed nets
set rerouted {}
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
puts "capture_eco: [llength $rerouted] nets to route: [lsort $rerouted]"

set_thread_count [flow::env FLOW_ROUTE_THREADS $design(threads)]
flow::hook detailed_route
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer [lindex [split $design(signal_layers) -] 0] \
  -top_routing_layer [lindex [split $design(signal_layers) -] 1] -verbose 1
set_thread_count $design(threads)
set violations [detailed_route_num_drvs]
check_antennas -report_file $reports/antenna.rpt
set antennas [ant::antenna_violation_count]
if {$violations > 0 || $antennas > 0} {
  flow::fail "$violations routing violations and $antennas antenna violations, see $reports"
}
global_connect
flow::check_supplies
puts "capture_eco: $violations routing violations, $antennas antenna violations"

flow::save capture_eco

# removal in capture mode
# The session extracts after the database is written, because extraction
# drops the router's patches.
flow::extract $reports/$design(top).spef
set design(sdc) [flow::env FLOW_CAPTURE_SDC]
set ::clock_tree_built 1
flow::read_constraints 0
set_propagated_clock [all_clocks]
set failed 0
dict for {prefix entry} $delays {
  lassign $entry port pins net
  set loads [lmap iterm $pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set line {}
  foreach corner {ff ss} {
    set worst ""
    foreach path [find_timing_paths -corner $corner -path_delay min -to $loads -group_path_count 10] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      flow::fail "no timed path from $port to the clears of $prefix at $corner"
    }
    if {$worst < $design(capture_removal_margin)} {
      incr failed
    }
    lappend line [format "%s %.1f ps" $corner $worst]
  }
  puts "capture_eco: $port into the clears of $prefix, removal [join $line {, }]"
  report_checks -path_delay min -to $loads -format full_clock_expanded -digits 1 > $reports/removal_$prefix.rpt
}
if {$failed > 0} {
  flow::fail "$failed removal slacks under the margin of $design(capture_removal_margin) ps"
}
