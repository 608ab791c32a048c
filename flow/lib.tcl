namespace eval flow {
  variable unmatched {}
}

proc flow::fail {message} {
  puts "flow error: $message"
  exit 1
}

proc flow::env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    flow::fail "environment variable $name is not set"
  }
  return $default
}

proc flow::um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc flow::dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# tool hooks are optional and come from the tool set in use
proc flow::hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set file [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $file]} {
    puts "flow: hook $file"
    uplevel #0 [list source $file]
  }
}

proc flow::read_views {} {
  foreach lef $::design(lefs) {
    read_lef $lef
  }
  foreach lib $::design(libs) {
    read_liberty $lib
  }
}

proc flow::stage_dir {stage} {
  return [file join $::design(build) $stage]
}

proc flow::save {stage} {
  set dir [flow::stage_dir $stage]
  file mkdir $dir
  write_def [file join $dir $::design(top).def]
  write_verilog -remove_cells [list $::design(tap)] [file join $dir $::design(top).v]
  write_db [file join $dir $::design(top).odb]
}

proc flow::load {stage} {
  flow::read_views
  read_db [file join [flow::stage_dir $stage] $::design(top).odb]
}

# Every pattern in a query of the constraints must match, so get_* is wrapped
# while the file is read and each pattern is tried alone.
proc flow::sdc_query {query args} {
  set result [::flow::sdc_$query {*}$args]
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-filter -of_objects}} {
      return $result
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-quiet" in $options} {
    return $result
  }
  foreach pattern $patterns {
    if {[llength [::flow::sdc_$query {*}$options -quiet $pattern]] == 0} {
      lappend ::flow::unmatched "$query $pattern"
    }
  }
  return $result
}

# The layout stages read the constraints with their own hold margin at the
# inputs and the test controls at the shift budget. Views and checks that
# stand for the delivered block pass 0.
proc flow::read_constraints {{layout_stage 1}} {
  set ::layout_stage $layout_stage
  set flow::unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::flow::sdc_$query
    interp alias {} ::$query {} ::flow::sdc_query $query
  }
  set status [catch {read_sdc $::design(sdc)} message]
  foreach query $queries {
    interp alias {} ::$query {}
    rename ::flow::sdc_$query ::$query
  }
  if {$status} {
    flow::fail "reading $::design(sdc): $message"
  }
  if {[llength $flow::unmatched] > 0} {
    foreach query $flow::unmatched {
      puts "flow: matches nothing: $query"
    }
    flow::fail "[llength $flow::unmatched] patterns in the constraints match nothing"
  }
}

proc flow::set_wire_values {} {
  source [file join $::design(platform) setRC.tcl]
  foreach {layer resistance} $::design(upper_layer_rc) {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

proc flow::check_unconstrained {report} {
  check_setup -unconstrained_endpoints -verbose > $report
  set handle [open $report]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    puts $text
    flow::fail "unconstrained endpoints, see $report"
  }
}

proc flow::check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      flow::fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow::fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      flow::fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
          && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        flow::fail "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  return [llength $macros]
}

# every supply pin must sit on its net and each net must pass the grid check
proc flow::check_supplies {{mode ""}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} {
          puts "flow: unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    flow::fail "$open supply pins are not connected"
  }
  foreach net $::design(supplies) {
    if {[catch {check_power_grid -net $net {*}$mode} message]} {
      flow::fail "power grid of $net: $message"
    }
  }
}

proc flow::find_macro {master name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*$name*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    flow::fail "expected one $master named *$name*, found [llength $found]"
  }
  return [lindex $found 0]
}

proc flow::instance_area {} {
  set cells 0
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

proc flow::snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# The macro's lower-left corner goes to x y in core coordinates, then moves up
# by less than one M4 pitch so that its M4 pins lie on M4 tracks.
proc flow::place_macro_at {inst x y orient} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  $inst setOrient $orient
  $inst setLocation [expr {[$core xMin] + [flow::dbu $x]}] [expr {[$core yMin] + [flow::dbu $y]}]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set tracks [$grid getGridY]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set pin [$inst findITerm clk]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm rclk]
  }
  set box [$pin getBBox]
  set center [expr {([$box yMin] + [$box yMax]) / 2}]
  set shift [expr {($first - $center) % $pitch}]
  set location [$inst getLocation]
  $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + $shift}]
  $inst setPlacementStatus FIRM
}

proc flow::add_keepout {inst width} {
  set margin [flow::dbu $width]
  odb::dbBox_create $inst $margin $margin $margin $margin
}

# one routing blockage over every third track of a layer, across the die
proc flow::reserve_tracks {layer_name every} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set die [$block getDieArea]
  set count 0
  set index 0
  foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$index % $every == 0} {
      odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
      incr count
    }
    incr index
  }
  return $count
}

# The kit's scan flops have two more pins than the plain ones, which odb's
# swapMaster refuses, so each flop is rebuilt under its own name and nets.
# Until the chains are stitched, SI takes the flop's own QN, so that it is
# timed and loads QN as a chain will.
proc flow::swap_scan_flops {pairs enable_name} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [$block findNet $enable_name]
  if {$enable eq "NULL"} {
    flow::fail "no net $enable_name for the scan enables"
  }
  set swaps {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach {plain scan} $pairs {
      if {[string match "${plain}_*" $master]} {
        lappend swaps $inst [$db findMaster [string map [list $plain $scan] $master]]
      }
    }
  }
  foreach {inst master} $swaps {
    if {$master eq "NULL"} {
      flow::fail "no scan master for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect [[$flop findITerm QN] getNet]
  }
  global_connect
  return [expr {[llength $swaps] / 2}]
}

# plain flops left after the swap, less those exempt by master and name
proc flow::unscanned_flops {flop_pattern exempt} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match $flop_pattern $master]} {
      continue
    }
    set name [$inst getName]
    set allowed 0
    foreach {master_pattern name_pattern} $exempt {
      if {[string match $master_pattern $master] && [string match $name_pattern $name]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      lappend found "$name ($master)"
    }
  }
  return $found
}

# instances whose plain name (escapes removed) matches a regular expression,
# as a dict keyed by the captured indexes joined with commas
proc flow::find_indexed {expression} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set match [regexp -inline $expression $name]
    if {[llength $match] == 0} {
      continue
    }
    set key [join [lrange $match 1 end] ,]
    if {[dict exists $found $key]} {
      flow::fail "two instances for $key of $expression"
    }
    dict set found $key $inst
  }
  return $found
}

# occupied spans of each row, from the cells already placed
proc flow::init_sites {} {
  variable rows {}
  variable taken [dict create]
  variable sites {}
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

# fixes the cell on the free site nearest to x y (um, die coordinates), in
# the row that holds y
proc flow::place_on_site {inst x y} {
  variable rows
  variable taken
  variable sites
  set width [[$inst getMaster] getWidth]
  set target_x [flow::dbu $x]
  set target_y [flow::dbu $y]
  foreach row $rows {
    lassign $row low high left right orient site
    if {$target_y < $low || $target_y >= $high || $target_x < $left || $target_x >= $right} {
      continue
    }
    set start [expr {$left + (($target_x - $left) / $site) * $site}]
    for {set step 0} {$step < 200} {incr step} {
      set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
      set candidate [expr {$start + $offset}]
      if {$candidate < $left || $candidate + $width > $right} {
        continue
      }
      set free 1
      if {[dict exists $taken $low]} {
        foreach span [dict get $taken $low] {
          if {$candidate < [lindex $span 1] && [lindex $span 0] < $candidate + $width} {
            set free 0
            break
          }
        }
      }
      if {$free} {
        $inst setOrient $orient
        $inst setLocation $candidate $low
        $inst setPlacementStatus FIRM
        dict lappend taken $low [list $candidate [expr {$candidate + $width}]]
        lappend sites [list [string map {\\ ""} [$inst getName]] [flow::um $candidate] [flow::um $low]]
        return
      }
    }
    flow::fail "no free site near $x $y for [$inst getName]"
  }
  flow::fail "no row at $x $y for [$inst getName]"
}

# the scripted sites, for the check that the sliced registers stay on them
proc flow::write_sites {file} {
  variable sites
  set handle [open $file w]
  puts $handle "instance\tx_um\ty_um"
  foreach site $sites {
    puts $handle [join $site \t]
  }
  close $handle
}
