# usage: make check-views, which runs the layout and models parts in openroad
# and the netlist part in the router, with CHECK_VIEWS, CHECK_PART and the
# variables that make exports
source [file join [file dirname [info script]] check_lib.tcl]

set views [flow::env CHECK_VIEWS]
set work [file join $views work]
set part [flow::env CHECK_PART]
set top $design(top)

# every view present
foreach name [list $top.gds $top.lef $top.v $top.spef $top.sdc ${top}_ss.lib ${top}_ff.lib ${top}_m7_reservation.def] {
  if {![file exists [file join $views $name]] || [file size [file join $views $name]] == 0} {
    check "view $name" 0 "missing or empty"
    finish
  }
}

# ports of the netlist, one bit each, with their direction
set ports [dict create]
set handle [open [file join $views $top.v]]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;\s]+)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      dict set ports $name $direction
    } else {
      for {set i $low} {$i <= $high} {incr i} {
        dict set ports "$name\[$i\]" $direction
      }
    }
  }
}
close $handle
if {[dict size $ports] == 0} {
  check "netlist ports" 0 "no port declarations in $top.v"
  finish
}

proc compare_ports {label found} {
  set missing {}
  set extra {}
  foreach name [dict keys $::ports] {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne [dict get $::ports $name]} {
      lappend extra "$name ([dict get $found $name])"
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $::ports $name]} {
      lappend extra $name
    }
  }
  set detail "[dict size $found] ports for [dict size $::ports] in the netlist"
  if {[llength $missing] > 0} {
    append detail ", missing [join [lrange $missing 0 4] {, }]"
  }
  if {[llength $extra] > 0} {
    append detail ", wrong or extra [join [lrange $extra 0 4] {, }]"
  }
  check "$label ports" [expr {[llength $missing] + [llength $extra] == 0}] $detail
}

if {$part eq "layout"} {
  read_lef [lindex $design(lefs) 0]
  read_lef [file join $views $top.lef]
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    check abstract 0 "no macro $top in $top.lef"
    finish
  }
  set tech [ord::get_db_tech]
  set width [$master getWidth]
  set height [$master getHeight]

  # pins and sides
  # The CSI stream, clk and rst_n are on the west edge, the detection stream
  # and the ring on the east edge, scan and test on the south edge, and the
  # supplies on M9 over the block.
  set sides {
    clk west rst_n west csi_* west
    det_* east ring_* east
    scan_* south test_mode south
  }
  set found [dict create]
  set misplaced {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set layers {}
    set edges {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        if {[$box xMin] == 0} {
          lappend edges west
        }
        if {[$box xMax] == $width} {
          lappend edges east
        }
        if {[$box yMin] == 0} {
          lappend edges south
        }
        if {[$box yMax] == $height} {
          lappend edges north
        }
      }
    }
    set layers [lsort -unique $layers]
    if {$type in {POWER GROUND}} {
      lappend supplies $name
      if {$layers ne "M9"} {
        lappend misplaced "$name on $layers"
      }
      continue
    }
    dict set found $name [string tolower [$mterm getIoType]]
    set side ""
    foreach {pattern wanted} $sides {
      if {[string match $pattern $name]} {
        set side $wanted
        break
      }
    }
    set layer [expr {$side in {west east} ? "M4" : "M5"}]
    if {$side eq "" || $side ni $edges || $layers ne $layer} {
      lappend misplaced "$name on $layers at [lsort -unique $edges]"
    }
  }
  compare_ports "abstract" $found
  check "pin sides" [expr {[llength $misplaced] == 0}] \
    [string trim "[llength $misplaced] pins off their edge or layer [join [lrange $misplaced 0 4] {, }]"]
  check "supply pins" [expr {[lsort $supplies] eq {VDD VSS}}] "supplies [lsort $supplies] on M9"

  # M7 reservation
  # Every third M7 track of the block carries a blockage over its full
  # height, and the abstract's M7 obstructions keep M7 spacing from each, so
  # that every gap between obstructions holds one reserved track.
  set m7 [$tech findLayer M7]
  set half [expr {[$m7 getWidth] / 2}]
  set spacing [$m7 getSpacing]
  set handle [open [file join $views ${top}_m7_reservation.def]]
  set text [read $handle]
  close $handle
  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units] || $units != [$tech getDbUnitsPerMicron]} {
    check "M7 reservation units" 0 "the DEF's units differ from the technology's"
    finish
  }
  if {![regexp {TRACKS X (\d+) DO (\d+) STEP (\d+) LAYER M7 ;} $text -> origin count step]} {
    check "M7 tracks" 0 "no M7 track grid in ${top}_m7_reservation.def"
    finish
  }
  set period [expr {3 * $step}]
  set reserved [expr {($count + 2) / 3}]
  set corridors {}
  set bad 0
  foreach {-> left low right high} [regexp -all -inline {LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text] {
    set center [expr {($left + $right) / 2}]
    if {$low > 0 || $high < $height || $right - $left != 2 * $half || ($center - $origin) % $period != 0} {
      incr bad
    }
    lappend corridors [list $left $right]
  }
  set corridors [lsort -integer -index 0 -unique $corridors]
  check "M7 reservation" [expr {[llength $corridors] == $reserved && $bad == 0}] \
    "[llength $corridors] blockages for $reserved reserved tracks (every third of $count), $bad off a reserved track or short of the block height"

  set gaps {}
  set left 0
  foreach box [lsort -integer -index 0 [lmap box [$master getObstructions] {
      if {[$box getTechLayer] ne $m7} continue
      list [$box xMin] [$box xMax]
    }]] {
    lassign $box low high
    if {$low > $left} {
      lappend gaps [list $left $low]
    }
    set left [expr {max($left, $high)}]
  }
  if {$left < $width} {
    lappend gaps [list $left $width]
  }
  set clear 0
  set crowded 0
  set index 0
  foreach gap $gaps {
    lassign $gap low high
    set inside 0
    while {$index < [llength $corridors] && [lindex $corridors $index 0] < $high} {
      lassign [lindex $corridors $index] corridor_low corridor_high
      if {$corridor_low >= $low && $corridor_high <= $high} {
        incr inside
        if {($corridor_low - $low >= $spacing || $low == 0) && ($high - $corridor_high >= $spacing || $high == $width)} {
          incr clear
        }
      }
      incr index
    }
    if {$inside != 1} {
      incr crowded
    }
  }
  check "M7 abstract" [expr {$clear == [llength $corridors] && $crowded == 0}] \
    "$clear of [llength $corridors] reserved tracks open with M7 spacing to the obstructions, $crowded of [llength $gaps] openings without exactly one reserved track"

  set full {}
  foreach layer {M1 M2 M3 M4 M5 M6 M8 M9} {
    set whole 0
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= 0 && [$box yMin] <= 0
          && [$box xMax] >= $width && [$box yMax] >= $height} {
        set whole 1
      }
    }
    if {$whole} {
      lappend full $layer
    }
  }
  check "other layers" [expr {[llength $full] == 8}] "obstructed over the whole block: $full"
  finish
}

if {$part eq "models"} {
  read_lef [lindex $design(lefs) 0]
  read_lef [file join $views $top.lef]
  define_corners ss ff
  foreach corner {ss ff} {
    read_liberty -corner $corner [file join $views ${top}_$corner.lib]
  }

  # ports of each model
  foreach corner {ss ff} {
    set found [dict create]
    foreach pin [get_lib_pins -quiet ${top}_$corner/$top/*] {
      set name [get_name $pin]
      if {[llength [dict filter $ports key "$name\\\[*"]] > 0} {
        continue
      }
      dict set found $name [get_property $pin direction]
    }
    compare_ports "$corner model" $found
  }

  # one instance at a top level
  set handle [open [file join $work top.v] w]
  puts $handle "module ${top}_top ([join [lsort -unique [regsub -all {\[\d+\]} [dict keys $ports] {}]] {, }]);"
  set buses [dict create]
  dict for {name direction} $ports {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      if {![dict exists $buses $bus] || [lindex [dict get $buses $bus] 1] < $bit} {
        dict set buses $bus [list $direction $bit]
      }
    } else {
      puts $handle "  $direction $name;"
    }
  }
  dict for {bus spec} $buses {
    lassign $spec direction high
    puts $handle "  $direction \[$high:0\] $bus;"
  }
  set connections {}
  foreach name [lsort -unique [regsub -all {\[\d+\]} [dict keys $ports] {}]] {
    lappend connections ".$name\($name\)"
  }
  puts $handle "  $top u_$top ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog [file join $work top.v]
  link_design ${top}_top

  # The flat block's constraints serve at the top level as they are, less
  # the SRAM derates, whose cells are inside the model. The global derates
  # stay, because the model's delay arcs carry none, while its setup and hold
  # arcs already include the block's own.
  set handle [open [file join $work flat_ss.sdc]]
  set text [read $handle]
  close $handle
  regsub -all -line {^.*get_lib_cells.*$} $text {} text
  set handle [open [file join $work top.sdc] w]
  puts -nonewline $handle $text
  close $handle
  read_sdc [file join $work top.sdc]

  # port slacks against the flat block
  # A model passes when it is at most 10 ps pessimistic and 2 ps optimistic
  # at every port.
  foreach corner {ss ff} {
    set handle [open [file join $work ports_$corner.tsv]]
    gets $handle
    set compared 0
    set outside {}
    set worst 0.0
    while {[gets $handle line] >= 0} {
      lassign [split $line \t] port kind flat
      set delay [expr {$kind eq "setup" ? "max" : "min"}]
      set side [expr {[dict get $ports $port] eq "input" ? "-from" : "-to"}]
      set path [find_timing_paths -corner $corner -path_delay $delay $side [get_ports $port]]
      if {$path eq ""} {
        lappend outside "$port $kind unconstrained"
        continue
      }
      set slack [get_property [lindex $path 0] slack]
      set difference [expr {$slack - $flat}]
      puts [format "note  %s %-14s %-5s model %8.2f ps, flat %8.2f ps" $corner $port $kind $slack $flat]
      incr compared
      if {abs($difference) > abs($worst)} {
        set worst $difference
      }
      if {$difference > 2.0 || $difference < -10.0} {
        lappend outside [format "%s %s %+.2f ps" $port $kind $difference]
      }
    }
    close $handle
    set detail [format "%d port slacks compared, largest difference %+.2f ps" $compared $worst]
    if {[llength $outside] > 0} {
      append detail ", outside the limits [join [lrange $outside 0 4] {, }]"
    }
    check "$corner model timing" [expr {$compared > 0 && [llength $outside] == 0}] $detail
  }

  # minimum period of each clock
  # A model written with both corners loaded took the slow corner's minimum
  # period into the fast one.
  foreach clock {clk ring_clk} {
    set period [get_property [get_clocks $clock] period]
    set minimum {}
    foreach corner {ss ff} {
      set handle [open [file join $views ${top}_$corner.lib]]
      set text [read $handle]
      close $handle
      set value ""
      set start [string first "pin(\"$clock\")" $text]
      set next [string first "pin(" $text [expr {$start + 1}]]
      set at [string first "timing_type : minimum_period;" $text $start]
      if {$start >= 0 && $at > $start && ($next < 0 || $at < $next)} {
        regexp -start $at {values\("([\d.]+)"\)} $text -> value
      }
      lappend minimum $value
    }
    lassign $minimum slow fast
    check "$clock minimum period" [expr {$slow ne "" && $fast ne "" && $slow <= $period && $fast < $slow}] \
      [format "SS %s ps, FF %s ps, period %.3f ps" $slow $fast $period]
  }

  # the arcs behind the slacks
  foreach corner {ss ff} {
    report_checks -corner $corner -path_delay min_max -to [get_ports det_tvalid] -format full_clock -digits 1
    report_checks -corner $corner -path_delay min_max -from [get_ports {csi_tdata[0]}] -format full_clock -digits 1
  }
  finish
}

if {$part eq "netlist"} {
  foreach lef $design(lefs) {
    read_lef $lef
  }
  foreach lib $design(libs) {
    read_liberty $lib
  }
  read_verilog [file join $views $top.v]
  link_design $top
  read_sdc [file join $views $top.sdc]
  read_spef [file join $views $top.spef]

  # slack at SS against the finish stage
  set log [file join $design(build) finish finish.log]
  set text ""
  if {[file exists $log]} {
    set handle [open $log]
    set text [read $handle]
    close $handle
  }
  if {![regexp {finish: extracted, ss setup (-?[\d.]+) ps \(TNS [-\d.]+\), hold (-?[\d.]+) ps} $text -> setup hold]} {
    check "finish figures" 0 "no SS slack line in $log"
    finish
  }
  set views_setup [worst_slack -max]
  set views_hold [worst_slack -min]
  check "netlist timing" [expr {abs($views_setup - $setup) <= 1.0 && abs($views_hold - $hold) <= 1.0}] \
    [format "SS setup %.1f ps and hold %.1f ps from the netlist, constraints and parasitics, finish stage %.1f and %.1f ps, limit 1 ps" \
      $views_setup $views_hold $setup $hold]
  finish
}

check "part $part" 0 "unknown, expected layout, models or netlist"
finish
