source [file join [file dirname [info script]] .. albion_ade floorplan.tcl]

# pins of the 1.12 GHz macro
# The pin placer orders each edge by the netlist, so the grade's own netlist
# would move most pins. Every signal pin is put back on the layer and box that
# it has in the base's floorplan, because the grade is a drop-in for it.
set block [ord::get_db_block]
set pin_def [flow::env FLOW_PIN_DEF]
set handle [open $pin_def]
set text [read $handle]
close $handle
if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> def_units] || $def_units != [$block getDbUnitsPerMicron]} {
  flow::fail "$pin_def has no units of [$block getDbUnitsPerMicron] a micron"
}
set start [string first "\nPINS " $text]
set end [string first "\nEND PINS" $text]
if {$start < 0 || $end < $start} {
  flow::fail "$pin_def has no PINS section"
}
set tech [ord::get_db_tech]
set moved 0
set pin_pattern {- (\S+) \+ NET \S+ [^;]*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
foreach {-> name layer_name x1 y1 x2 y2 x y} [regexp -all -inline -- $pin_pattern [string range $text $start $end]] {
  set bterm [$block findBTerm $name]
  set layer [$tech findLayer $layer_name]
  if {$bterm eq "NULL" || $layer eq "NULL"} {
    flow::fail "pin $name on $layer_name of $pin_def has no port or layer here"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $bpin setPlacementStatus PLACED
  incr moved
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$moved != $signal_ports} {
  flow::fail "$pin_def places $moved pins, the netlist has $signal_ports signal ports"
}
puts "floorplan: $moved pins placed as in [file tail $pin_def]"
