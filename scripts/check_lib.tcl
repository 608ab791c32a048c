set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/lib.tcl
source $flow_dir/[flow::env FLOW_BLOCK]/setup.tcl

set passed 0
set failed 0

proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "pass  $name: $detail"
  } else {
    incr ::failed
    puts "FAIL  $name: $detail"
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

proc read_layout {def} {
  if {![file exists $def]} {
    check "read $def" 0 "no such file"
    finish
  }
  foreach lef $::design(lefs) {
    read_lef $lef
  }
  read_def $def
  return [ord::get_db_block]
}
