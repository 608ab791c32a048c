# usage: make maps (placement density and routing congestion of a stage), or
# openroad -gui -no_splash scripts/maps.tcl with FLOW_DEF, MAPS_DIR and the
# variables that make exports. It ends with the line 'maps: written', which
# make looks for, since the GUI's session may exit with 0 after an error.
# The heat maps are filled only in the GUI's
# session, so this runs there (offscreen) and writes them as CSV tables,
# which scripts/maps.py draws. The congestion is that of a global route made
# here with the route stage's layers and layer adjustment, not the route
# stage's own.
if {[catch {
  set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
  source $flow_dir/lib.tcl
  source $flow_dir/[flow::env FLOW_BLOCK]/setup.tcl
  set out [flow::env MAPS_DIR]
  file mkdir $out
  foreach lef $design(lefs) {
    read_lef $lef
  }
  read_def [flow::env FLOW_DEF]
  set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
  set_global_routing_layer_adjustment $design(signal_layers) 0.25
  global_route -allow_congestion -congestion_report_file $out/congestion.rpt
  gui::dump_heatmap Routing $out/congestion.csv

  # placement density in bins of 5.4 um: the area of the standard cells, fill
  # and taps left out, over the bin's area outside the macros and their
  # keep-outs; a bin with no such area is written as -1
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set bin [flow::dbu 5.4]
  set columns [expr {int(ceil(double([$die dx]) / $bin))}]
  set rows [expr {int(ceil(double([$die dy]) / $bin))}]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set halo [$inst getHalo]
      lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
  array set used {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
    set used($key) [expr {[info exists used($key)] ? $used($key) : 0.0}]
    set used($key) [expr {$used($key) + double([$box getDX]) * [$box getDY]}]
  }
  set core [$block getCoreArea]
  set handle [open $out/density.csv w]
  puts $handle "x0,y0,x1,y1,value (%)"
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x1 [expr {max([$core xMin], [$die xMin] + $column * $bin)}]
      set y1 [expr {max([$core yMin], [$die yMin] + $row * $bin)}]
      set x2 [expr {min([$core xMax], [$die xMin] + ($column + 1) * $bin)}]
      set y2 [expr {min([$core yMax], [$die yMin] + ($row + 1) * $bin)}]
      if {$x2 <= $x1 || $y2 <= $y1} {
        continue
      }
      set free [expr {double($x2 - $x1) * ($y2 - $y1)}]
      foreach box $blocked {
        lassign $box bx1 by1 bx2 by2
        set dx [expr {min($x2, $bx2) - max($x1, $bx1)}]
        set dy [expr {min($y2, $by2) - max($y1, $by1)}]
        if {$dx > 0 && $dy > 0} {
          set free [expr {$free - double($dx) * $dy}]
        }
      }
      set key $column,$row
      set area [expr {[info exists used($key)] ? $used($key) : 0.0}]
      set value [expr {$free > 0.05 * $bin * $bin ? 100.0 * $area / $free : -1}]
      puts $handle [format "%.3f,%.3f,%.3f,%.3f,%.2f" [flow::um $x1] [flow::um $y1] [flow::um $x2] [flow::um $y2] $value]
    }
  }
  close $handle
  set handle [open $out/outline.csv w]
  puts $handle "name,x0,y0,x1,y1"
  set die [$block getDieArea]
  puts $handle [join [list die {*}[lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {flow::um $v}]] ,]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $handle [join [list [$inst getName] {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {flow::um $v}]] ,]
    }
  }
  close $handle
  puts "maps: written to $out"
} message]} {
  puts "maps: error: $message"
  exit 1
}
exit 0
