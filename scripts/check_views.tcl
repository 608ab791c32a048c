# usage: make check-views, which runs the layout, constraints and models parts
# in openroad and the netlist, shift and capture parts in the router, with
# CHECK_VIEWS, CHECK_PART and the variables that make exports
source [file join [file dirname [info script]] check_lib.tcl]

set views [flow::env CHECK_VIEWS]
set work [file join $views work]
set part [flow::env CHECK_PART]
set top $design(top)

# every view present
set absent {}
set names [list $top.gds $top.lef $top.v $top.spef $top.sdc ${top}_shift.sdc ${top}_capture.sdc ${top}_ss.lib \
  ${top}_ff.lib ${top}_m7_reservation.def]
foreach name $names {
  set file [file join $views $name]
  if {![file exists $file]} {
    lappend absent "$name missing"
  } elseif {[file size $file] == 0} {
    lappend absent "$name empty"
  }
}
set detail "[expr {[llength $names] - [llength $absent]}] of [llength $names] files with content"
if {[llength $absent] > 0} {
  append detail ", [join $absent {, }]"
}
check "views present" [expr {[llength $absent] == 0}] $detail
if {[llength $absent] > 0} {
  finish
}

# outline of the block, from the frozen core and its margin
lassign $design(core_size) core_width core_height
set die_width [expr {$core_width + 2 * $design(core_margin)}]
set die_height [expr {$core_height + 2 * $design(core_margin)}]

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

# GDS reals are excess-64 base-16 with a 56-bit mantissa
proc gds_real {bytes} {
  binary scan $bytes cu8 octets
  set mantissa 0
  foreach octet [lrange $octets 1 end] {
    set mantissa [expr {$mantissa * 256 + $octet}]
  }
  set first [lindex $octets 0]
  set value [expr {$mantissa / pow(2, 56) * pow(16, ($first & 0x7f) - 64)}]
  return [expr {$first & 0x80 ? -$value : $value}]
}

# the top cell's texts and its boundaries on the given layers, with the
# size of the database unit in um
proc read_gds {file top boundary_layers} {
  set handle [open $file rb]
  set data [read $handle]
  close $handle
  set size [string length $data]
  set position 0
  set scale 0.0
  set found 0
  set inside 0
  set kind ""
  set elements {}
  set ended 0
  while {!$ended && $position + 4 <= $size} {
    binary scan $data @${position}Sucu length type
    if {$length < 4} {
      error "record of $length bytes at byte $position"
    }
    set body [expr {$position + 4}]
    set count [expr {$length - 4}]
    switch -- $type {
      4 {
        set ended 1
      }
      3 {
        binary scan $data @[expr {$body + 8}]a8 bytes
        set scale [expr {[gds_real $bytes] * 1e6}]
      }
      6 {
        binary scan $data @${body}a$count name
        set inside [expr {[string trimright $name \0] eq $top}]
        set found [expr {$found || $inside}]
      }
      7 {
        set inside 0
      }
      8 - 12 {
        if {$inside} {
          set kind [expr {$type == 8 ? "boundary" : "text"}]
          set layer ""
          set datatype 0
          set xy {}
          set string ""
        }
      }
      13 {
        binary scan $data @${body}S layer
      }
      14 - 22 {
        binary scan $data @${body}S datatype
      }
      16 {
        if {$kind eq "text" || ($kind eq "boundary" && "$layer/$datatype" in $boundary_layers)} {
          binary scan $data @${body}I[expr {$count / 4}] xy
        }
      }
      25 {
        binary scan $data @${body}a$count string
        set string [string trimright $string \0]
      }
      17 {
        if {$kind ne "" && [llength $xy] > 0} {
          lappend elements [list $kind $layer/$datatype $xy $string]
        }
        set kind ""
      }
    }
    incr position $length
  }
  if {!$ended || $scale == 0.0} {
    error "no end of library in $size bytes"
  }
  return [list $found $scale $elements]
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
  set units [$tech getDbUnitsPerMicron]

  # outline
  set outline [list [expr {round($die_width * $units)}] [expr {round($die_height * $units)}]]
  check "abstract outline" [expr {[list $width $height] eq $outline}] \
    [format "LEF SIZE %.3f x %.3f um, block %.2f x %.2f um" [expr {$width / double($units)}] \
      [expr {$height / double($units)}] $die_width $die_height]

  # pins and sides
  # Each signal pin is on the edge and layer that the level's settings give
  # its side, and the supplies are on M9 over the block.
  set sides {}
  dict for {side patterns} $design(pin_sides) {
    foreach pattern $patterns {
      lappend sides $pattern $side
    }
  }
  set found [dict create]
  set shapes [dict create]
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
        dict lappend shapes $name [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
    set layer [expr {[dict exists $design(pin_layers) $side] ? [dict get $design(pin_layers) $side] : ""}]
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
  if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> left bottom right top_edge]} {
    check "M7 reservation outline" 0 "no DIEAREA in ${top}_m7_reservation.def"
    finish
  }
  check "M7 reservation outline" [expr {[list $left $bottom $right $top_edge] eq [list 0 0 $width $height]}] \
    [format "DIEAREA %.3f %.3f to %.3f %.3f um against the LEF's SIZE" [expr {$left / double($units)}] \
      [expr {$bottom / double($units)}] [expr {$right / double($units)}] [expr {$top_edge / double($units)}]]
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

  # GDS outline and pin labels
  # The layer numbers are those of the kit's layer map for the GDS merge.
  set handle [open [file join $design(platform) KLayout asap7.lyt]]
  set text [read $handle]
  close $handle
  set layer_names [dict create]
  foreach {-> name number} [regexp -all -inline {'([\w.]+) : (\d+/\d+)'} $text] {
    dict set layer_names $number $name
  }
  if {[catch {read_gds [file join $views $top.gds] $top [dict keys [dict filter $layer_names value DIEAREA]]} gds]} {
    check "GDS" 0 "unreadable: $gds"
    finish
  }
  lassign $gds found scale elements
  if {!$found} {
    check "GDS top cell" 0 "no cell $top in $top.gds"
    finish
  }

  set outlines {}
  set labels {}
  foreach element $elements {
    lassign $element kind number xy string
    set points [lmap value $xy {expr {round($value * $scale * $units)}}]
    if {$kind eq "boundary"} {
      set xs [lmap {x y} $points {set x}]
      set ys [lmap {x y} $points {set y}]
      lappend outlines [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    } elseif {[dict exists $layer_names $number] && [string match *.LABEL [dict get $layer_names $number]]} {
      lappend labels [list $string [string range [dict get $layer_names $number] 0 end-6] {*}[lrange $points 0 1]]
    }
  }
  set detail "[llength $outlines] DIEAREA shapes"
  if {[llength $outlines] == 1} {
    lassign [lindex $outlines 0] left bottom right top_edge
    set detail [format "DIEAREA %.3f %.3f to %.3f %.3f um against the LEF's SIZE" [expr {$left / double($units)}] \
      [expr {$bottom / double($units)}] [expr {$right / double($units)}] [expr {$top_edge / double($units)}]]
  }
  check "GDS outline" [expr {$outlines eq [list [list 0 0 $width $height]]}] $detail

  # Every port and supply needs a label on its own LEF pin shape, and no
  # label may name anything else.
  set labelled [dict create]
  set astray {}
  foreach label $labels {
    lassign $label name layer x y
    if {![dict exists $shapes $name]} {
      lappend astray "$name (no pin)"
      continue
    }
    set on 0
    foreach shape [dict get $shapes $name] {
      lassign $shape shape_layer low_x low_y high_x high_y
      if {$shape_layer eq $layer && $x >= $low_x && $x <= $high_x && $y >= $low_y && $y <= $high_y} {
        set on 1
      }
    }
    if {$on} {
      dict set labelled $name 1
    } else {
      lappend astray "$name (off its pin on $layer)"
    }
  }
  set unlabelled [lmap name [dict keys $shapes] {
    if {[dict exists $labelled $name]} continue
    set name
  }]
  set detail "[dict size $labelled] of [dict size $shapes] LEF pins labelled on their shapes"
  if {[llength $unlabelled] > 0} {
    append detail ", no label for [join [lrange $unlabelled 0 4] {, }]"
  }
  if {[llength $astray] > 0} {
    append detail ", astray [join [lrange $astray 0 4] {, }]"
  }
  check "GDS pin labels" [expr {[llength $unlabelled] + [llength $astray] == 0}] $detail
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

  # clock pins of each model
  foreach corner {ss ff} {
    set handle [open [file join $views ${top}_$corner.lib]]
    set text [read $handle]
    close $handle
    set clocks [lsort [lmap {-> name} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : input;\s*clock : true;} $text] {
      set name
    }]]
    check "$corner model clocks" [expr {$clocks eq {clk ring_clk}}] "clock pins [join $clocks {, }]"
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

if {$part eq "constraints"} {
  # clocks, test controls and ports of each mode
  # The periods and the test control values are the specification's, with
  # the core period of the level (CHECK_CLK_PS).
  foreach {mode file periods controls} [list \
      func $top.sdc [list clk [flow::env CHECK_CLK_PS] ring_clk 10000] {scan_en 0 test_mode 0} \
      shift ${top}_shift.sdc {clk 10000 ring_clk 10000} {scan_en 1 test_mode 1} \
      capture ${top}_capture.sdc {clk 10000 ring_clk 10000} {test_mode 1}] {
    set handle [open [file join $views $file]]
    set text [string map [list \\\n ""] [read $handle]]
    close $handle
    set clocks [dict create]
    set cases [dict create]
    set found [dict create]
    set budgets [dict create]
    foreach line [split $text \n] {
      if {![regexp {^\s*(\w+)} $line -> command]} {
        continue
      }
      set incoming $line
      set outgoing ""
      switch -- $command {
        create_clock {
          if {[regexp {\-name (\S+) -period ([\d.]+) \[get_ports \{(\S+)\}\]} $line -> name period source]} {
            dict set clocks $name [list [expr {double($period)}] $source]
          }
        }
        set_case_analysis {
          if {[regexp {set_case_analysis (\S+) \[get_ports \{(\S+)\}\]} $line -> value port]} {
            dict set cases $port $value
          }
        }
        set_output_delay - set_load {
          set incoming ""
          set outgoing $line
        }
        set_max_delay - set_false_path - set_min_delay - set_multicycle_path {
          regexp {^(.*?) -to (.*)$} $line -> incoming outgoing
        }
        set_input_delay - set_driving_cell {
        }
        default {
          set incoming ""
        }
      }
      foreach {direction part_text} [list input $incoming output $outgoing] {
        foreach {-> names} [regexp -all -inline {get_ports \{([^\}]*)\}} $part_text] {
          foreach name $names {
            if {[dict exists $found $name] && [dict get $found $name] ne $direction} {
              dict set found $name inout
            } else {
              dict set found $name $direction
            }
            if {$command in {set_input_delay set_output_delay} && [regexp { -(min|max) } $line -> bound]} {
              dict set budgets $name $bound 1
            }
          }
        }
      }
    }
    compare_ports "$mode constraints" $found

    set free {}
    dict for {name direction} $::ports {
      if {[dict exists $clocks $name] || $name in {rst_n ring_rst_n}} {
        continue
      }
      if {![dict exists $budgets $name min] || ![dict exists $budgets $name max]} {
        lappend free $name
      }
    }
    set detail "[expr {[dict size $::ports] - [llength $free]}] of [dict size $::ports] ports with a minimum and maximum delay or a clock or reset bound"
    if {[llength $free] > 0} {
      append detail ", none for [join [lrange $free 0 4] {, }]"
    }
    check "$mode port budgets" [expr {[llength $free] == 0}] $detail

    set wrong {}
    dict for {name period} $periods {
      if {![dict exists $clocks $name]} {
        lappend wrong "$name missing"
      } elseif {abs([lindex [dict get $clocks $name] 0] - $period) > 0.001 || [lindex [dict get $clocks $name] 1] ne $name} {
        lappend wrong "$name expected at $period ps on its own port"
      }
    }
    dict for {name spec} $clocks {
      if {![dict exists $periods $name]} {
        lappend wrong "$name extra"
      }
    }
    set detail [join [lmap {name spec} $clocks {format "%s %.3f ps on %s" $name {*}$spec}] {, }]
    if {[llength $wrong] > 0} {
      append detail ", [join $wrong {, }]"
    }
    check "$mode clocks" [expr {[llength $wrong] == 0}] $detail
    check "$mode test controls" [expr {$cases eq $controls}] \
      "case analysis [join [lmap {name value} $cases {list $name $value}] {, }]"
  }
  finish
}

if {$part in {netlist shift}} {
  foreach lef $design(lefs) {
    read_lef $lef
  }
  foreach lib $design(libs) {
    read_liberty $lib
  }
  read_verilog [file join $views $top.v]
  link_design $top
  read_spef [file join $views $top.spef]
  set design(sdc) [file join $views [expr {$part eq "shift" ? "${top}_shift.sdc" : "$top.sdc"}]]
  flow::read_constraints 0

  # shift mode at SS
  # No stage times the shift mode, so the view only has to be met.
  if {$part eq "shift"} {
    set views_setup [worst_slack -max]
    set views_hold [worst_slack -min]
    check "shift timing" [expr {$views_setup >= 0 && $views_hold >= 0}] \
      [format "SS setup %.1f ps and hold %.1f ps from the netlist, shift constraints and parasitics" \
        $views_setup $views_hold]
    finish
  }

  # slack at SS against the finish stage, with the test controls at 0
  # The finish stage keeps the layout stages' own hold margin at the inputs,
  # so its hold figure may lie below that of the views, never above it.
  # The layout that made the views wrote the line, the finish stage or the
  # metal-only change on it.
  set log [flow::env CHECK_STAGE_LOG [file join $design(build) finish finish.log]]
  set text ""
  if {[file exists $log]} {
    set handle [open $log]
    set text [read $handle]
    close $handle
  }
  if {![regexp {(?:finish|eco): functional, ss setup (-?[\d.]+) ps, hold (-?[\d.]+) ps} $text -> setup hold]} {
    check "finish figures" 0 "no SS slack line in $log"
    finish
  }
  set mode_setup [worst_slack -max]
  set mode_hold [worst_slack -min]
  check "netlist timing" [expr {abs($mode_setup - $setup) <= 1.0 && $mode_hold >= $hold - 1.0}] \
    [format "SS setup %.1f ps and hold %.1f ps from the netlist, constraints and parasitics, finish stage %.1f and %.1f ps, limit 1 ps" \
      $mode_setup $mode_hold $setup $hold]
  check "functional timing" [expr {$mode_setup >= 0 && $mode_hold >= 0}] \
    [format "SS setup %.1f ps and hold %.1f ps with the test controls at 0" $mode_setup $mode_hold]
  finish
}

if {$part eq "capture"} {
  source [file join $flow_dir corners.tcl]
  flow::read_corner_views
  read_verilog [file join $views $top.v]
  link_design $top
  foreach corner {ss ff} {
    read_spef -corner $corner [file join $views $top.spef]
  }
  set design(sdc) [file join $views ${top}_capture.sdc]
  flow::read_constraints 0

  # capture mode at SS and FF
  # The resets are timed inputs in this mode alone, so the recovery and
  # removal checks at the clears they reach are told apart from setup and
  # hold by their endpoints.
  foreach corner {ss ff} {
    set figures {}
    set met 1
    foreach {delay check clear_check} {max setup recovery min hold removal} {
      set clears [dict create]
      foreach path [find_timing_paths -corner $corner -path_delay $delay -path_group asynchronous \
          -group_path_count 100000 -endpoint_path_count 1] {
        dict set clears [get_full_name [get_property $path endpoint]] [get_property $path slack]
      }
      set worst ""
      foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {![dict exists $clears [get_full_name [get_property $path endpoint]]] && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
      if {$worst eq "" || [dict size $clears] == 0} {
        set met 0
        lappend figures "no $check or $clear_check path"
        continue
      }
      set clear_worst [tcl::mathfunc::min {*}[dict values $clears]]
      if {$worst < 0 || $clear_worst < 0} {
        set met 0
      }
      lappend figures [format "%s %.1f ps, %s %.1f ps at %d clears" $check $worst $clear_check $clear_worst \
        [dict size $clears]]
    }
    check "$corner capture timing" $met \
      "[string toupper $corner] [join $figures {, }] from the netlist, capture constraints and parasitics"
  }

  # the paths behind the slacks
  foreach corner {ss ff} {
    report_checks -corner $corner -path_delay min_max -format full_clock -digits 1
  }
  finish
}

check "part $part" 0 "unknown, expected layout, constraints, models, netlist, shift or capture"
finish
