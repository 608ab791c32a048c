# usage: make check-clocks, or openroad -exit scripts/check_clocks.tcl with
# CHECK_DEF, CHECK_CORNER (ss or ff), optionally CHECK_SPEF, and the variables
# that make exports
source [file join [file dirname [info script]] check_lib.tcl]

set corner [flow::env CHECK_CORNER]
set corner_names {ss SS ff FF}
if {![dict exists $corner_names $corner]} {
  check corner 0 "unknown corner $corner, expected ss or ff"
  finish
}

# views of one corner
# The SRAMs have typical views only, and these serve at both corners.
suppress_message STA 1212
set block [read_layout [flow::env CHECK_DEF]]
foreach lib $design(libs) {
  if {[string match *asap7sc7p5t_* [file tail $lib]]} {
    set lib [string map [list _SS_ _[dict get $corner_names $corner]_] $lib]
  }
  read_liberty $lib
}
read_sdc $design(sdc)
set_propagated_clock [all_clocks]

# limits in ps, the same at both corners
# Skew may reach 10% of the core period of the constraints, as the
# specification sets it, in whole ps. At 300 ps of insertion the 5% derates on
# both branches cost at most 30 ps, about the setup uncertainty.
set skew_limit [expr {int(0.1 * [get_property [get_clocks clk] period])}]
set limits [list \
  clk [list skew $skew_limit insertion 300] \
  ring_clk [list skew $skew_limit insertion 300]]

# Derates are taken off, so that the figures are those of the tree itself.
unset_timing_derate

set spef [flow::env CHECK_SPEF none]
if {$spef ne "none"} {
  read_spef $spef
} else {
  flow::set_wire_values
  estimate_parasitics -placement
}

# SRAM clock pins
# The SRAM views model no flip-flops, so all_registers leaves these out.
report_checks -path_delay max -group_path_count 1 > /dev/null
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin clocks] ne ""} {
        lappend macro_pins $pin
      }
    }
  }
}

# arrival of the rising edge at every register and SRAM clock pin
dict for {clock limit} $limits {
  set arrivals {}
  set sinks [all_registers -clock $clock -clock_pins]
  foreach pin $macro_pins {
    foreach object [get_property $pin clocks] {
      if {[get_full_name $object] eq $clock} {
        lappend sinks $pin
      }
    }
  }
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals [list $arrival [get_full_name $pin]]
    }
  }
  if {[llength $arrivals] == 0} {
    check "$clock $corner" 0 "no clock pins found"
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] early early_pin
  lassign [lindex $arrivals end] late late_pin
  set skew [expr {$late - $early}]
  check "$clock skew $corner" [expr {$skew <= [dict get $limit skew]}] \
    [format "%.1f ps over %d pins, limit %d ps (earliest %s, latest %s)" \
       $skew [llength $arrivals] [dict get $limit skew] $early_pin $late_pin]
  check "$clock insertion $corner" [expr {$late <= [dict get $limit insertion]}] \
    [format "%.1f to %.1f ps, limit %d ps" $early $late [dict get $limit insertion]]
}

finish
