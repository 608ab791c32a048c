set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib.tcl
set block_dir $flow_dir/[flow::env FLOW_BLOCK]
source $block_dir/setup.tcl
set_thread_count $design(threads)

set top $design(top)
set views [flow::stage_dir views]
set work [file join $views work]
file mkdir $work
set view [flow::env FLOW_VIEW]
if {$view ni {abstract shift capture ss ff}} {
  flow::fail "unknown view $view, expected abstract, shift, capture, ss or ff"
}

if {$view in {abstract shift capture}} {
  source $flow_dir/corners.tcl
  flow::read_corner_views
  read_db [file join $design(build) final.odb]
  set block [ord::get_db_block]

  # constraints of one mode
  # They are read as the finish stage reads them, with both corners loaded and
  # after the parasitics, so that the port budgets count from the register
  # that it takes. The file names that register and needs no helper to be
  # read. SIGNOFF_MODE is set as sign-off sets it, so that the functional
  # view holds the test controls at 0, which the stages leave free.
  foreach corner {ss ff} {
    read_spef -corner $corner [file join [flow::stage_dir finish] $top.spef]
  }
  if {$view in {shift capture}} {
    set ::env(SIGNOFF_MODE) $view
    set sdc [file join $views ${top}_$view.sdc]
  } else {
    set ::env(SIGNOFF_MODE) func
    set sdc [file join $views $top.sdc]
  }
  set ::clock_tree_built 1
  flow::read_constraints
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $sdc
  puts "views: $::env(SIGNOFF_MODE) constraints from [file tail $design(sdc)], [llength [all_clocks]] clocks"
  if {$view in {shift capture}} {
    exit
  }

  # M7 reservation
  set m7 [[ord::get_db_tech] findLayer M7]
  set spacing [$m7 getSpacing]
  set die [$block getDieArea]
  set reserved {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      lappend reserved [list [$box xMin] [$box xMax]]
    }
  }
  set reserved [lsort -integer -index 0 $reserved]
  if {[llength $reserved] == 0} {
    flow::fail "the database has no M7 reservation"
  }

  set grid [$block findTrackGrid $m7]
  lassign [$grid getGridPatternX 0] origin count step
  set handle [open [file join $views ${top}_m7_reservation.def] w]
  puts $handle "VERSION 5.8 ;"
  puts $handle "DIVIDERCHAR \"/\" ;"
  puts $handle "BUSBITCHARS \"\[\]\" ;"
  puts $handle "DESIGN $top ;"
  puts $handle "UNITS DISTANCE MICRONS [$block getDbUnitsPerMicron] ;"
  puts $handle "DIEAREA ( [$die xMin] [$die yMin] ) ( [$die xMax] [$die yMax] ) ;"
  puts $handle "TRACKS X $origin DO $count STEP $step LAYER M7 ;"
  puts $handle "BLOCKAGES [llength $reserved] ;"
  foreach span $reserved {
    lassign $span left right
    puts $handle "    - LAYER M7 RECT ( $left [$die yMin] ) ( $right [$die yMax] ) ;"
  }
  puts $handle "END BLOCKAGES"
  puts $handle "END DESIGN"
  close $handle

  # abstract
  # Every layer is blocked over the whole block, except that M7 is blocked
  # only between the reserved tracks, one M7 spacing clear of each, so that
  # the top level can route on them.
  set lef [file join $views $top.lef]
  write_abstract_lef -bloat_occupied_layers $lef
  set strips {}
  set left [$die xMin]
  foreach span $reserved {
    lassign $span low high
    if {$low - $spacing > $left} {
      lappend strips [list $left [expr {$low - $spacing}]]
    }
    set left [expr {$high + $spacing}]
  }
  if {$left < [$die xMax]} {
    lappend strips [list $left [$die xMax]]
  }
  set rects {}
  foreach strip $strips {
    lassign $strip low high
    lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [flow::um $low] [flow::um [$die yMin]] \
      [flow::um $high] [flow::um [$die yMax]]]
  }
  set handle [open $lef]
  set text [read $handle]
  close $handle
  set replaced [regsub {(\n    LAYER M7 ;\n)(     RECT [^\n]*\n)+} $text "\\1[join $rects \n]\n" text]
  if {$replaced != 1} {
    flow::fail "no single M7 obstruction in $lef to replace"
  }
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
  puts "views: [llength $reserved] reserved M7 tracks, [llength $strips] M7 obstructions between them"
  exit
}

# views of one corner
# Each timing model is written in a session with its own corner alone,
# because a fast model written with both corners loaded took the slow
# corner's minimum period. The SRAMs have typical views only, and these serve
# at both corners.
foreach lef $design(lefs) {
  read_lef $lef
}
foreach lib $design(libs) {
  if {$view eq "ff"} {
    set lib [string map {_SS_ _FF_} $lib]
  }
  read_liberty $lib
}
read_db [file join $design(build) final.odb]

# timing model
# Some timers count the clock port's driving cell into every arc of a model,
# so the constraints are read from a copy without set_driving_cell. The port
# budgets are read before the clock tree is marked as built, so that they
# count from the clock port, as at the top level.
set handle [open $design(sdc)]
set text [read $handle]
close $handle
regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
if {[string first set_driving_cell $text] >= 0} {
  flow::fail "set_driving_cell left in the model's constraints"
}
set design(sdc) [file join $work model_$view.sdc]
set handle [open $design(sdc) w]
puts -nonewline $handle $text
close $handle
flow::read_constraints 0
set_propagated_clock [all_clocks]
read_spef [file join [flow::stage_dir finish] $top.spef]

write_timing_model -library_name ${top}_$view -cell_name $top [file join $views ${top}_$view.lib]

# port timing of the flat block
# The check of the views reads these constraints at a top level around the
# model and compares the slack at each port.
write_sdc -no_timestamp [file join $work flat_$view.sdc]
set handle [open [file join $work ports_$view.tsv] w]
puts $handle "port\tcheck\tslack_ps"
set inputs {csi_tdata[0] csi_tvalid det_tready ring_in_valid scan_in[0]}
set outputs {det_tvalid det_tdata[0] csi_tready ring_out_valid scan_out[0] scan_out[8]}
foreach {side ports} [list -from $inputs -to $outputs] {
  foreach port $ports {
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $delay $side [get_ports $port]] 0]
      puts $handle "$port\t$check\t[format %.2f [get_property $path slack]]"
    }
  }
}
close $handle
puts "views: $view model written"
