# usage: make leakage, or openroad -no_splash -exit scripts/leakage.tcl with
# CHECK_DEF and the variables that make exports
source [file join [file dirname [info script]] check_lib.tcl]

set def [flow::env CHECK_DEF]
foreach file [concat $design(lefs) $design(libs) [list $def]] {
  if {![file exists $file]} {
    check "read $file" 0 "no such file"
    finish
  }
}

# views and layout
# Only the SS Liberty is read, so every figure is at 0.63 V and 100 C.
if {[catch {
  foreach lef $design(lefs) {
    read_lef $lef
  }
  foreach lib $design(libs) {
    read_liberty $lib
  }
  read_def $def
} message]} {
  check "read $def" 0 $message
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  check "read $def" 0 "no design in the DEF"
  finish
}

# leakage by threshold voltage
# Taps, fillers and decaps have no Liberty cell, so they are counted apart.
# Any other instance without one stops the check, since its leakage would
# be missing from the sum. The spare cells are summed on their own.
set scene [sta::cmd_scene]
set leakage [dict create L 0.0 R 0.0 SL 0.0 macro 0.0 spare 0.0]
set cells [dict create L 0 R 0 SL 0 macro 0 physical 0 spare 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict incr cells physical
    continue
  }
  set name [$inst getName]
  set instance [sta::find_instance $name]
  if {$instance eq "NULL" || [$instance liberty_cell] eq "NULL"} {
    lappend unknown "$name ([$master getName])"
    continue
  }
  if {[$master isBlock]} {
    set flavour macro
  } elseif {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    lappend unknown "$name ([$master getName], no threshold voltage in the name)"
    continue
  } elseif {[string match $design(spares) [string map {\\ ""} $name]]} {
    set flavour spare
  }
  dict set leakage $flavour [expr {[dict get $leakage $flavour] + [lindex [sta::instance_power $instance $scene] 2]}]
  dict incr cells $flavour
}

check "liberty" [expr {[llength $unknown] == 0}] \
  "[llength $unknown] instances without a Liberty cell[expr {[llength $unknown] ? ": [join [lrange $unknown 0 9] {, }]" : ""}]"
set standard 0
set total 0.0
foreach flavour {L R SL} {
  incr standard [dict get $cells $flavour]
  set total [expr {$total + [dict get $leakage $flavour]}]
}
check "cells" [expr {$standard > 0}] "$standard standard cells, [dict get $cells spare] spare cells,\
  [dict get $cells macro] macros, [dict get $cells physical] taps, fillers and decaps"

# figures in uW, standard cells without the SRAMs and the spares apart
set uw 1e6
set spares [dict get $leakage spare]
set with_spares [expr {$total + $spares}]
puts [format "leakage: ss standard_cells_uw %.1f L_uw %.1f R_uw %.1f SL_uw %.1f sram_uw %.1f cells_L %d cells_R %d cells_SL %d" \
  [expr {$total * $uw}] [expr {[dict get $leakage L] * $uw}] [expr {[dict get $leakage R] * $uw}] \
  [expr {[dict get $leakage SL] * $uw}] [expr {[dict get $leakage macro] * $uw}] \
  [dict get $cells L] [dict get $cells R] [dict get $cells SL]]
puts [format "leakage: ss spares_uw %.1f spare_cells %d with_spares_uw %.1f" \
  [expr {$spares * $uw}] [dict get $cells spare] [expr {$with_spares * $uw}]]

if {[info exists ::env(LEAKAGE_LIMIT_UW)] && $::env(LEAKAGE_LIMIT_UW) ne ""} {
  check "leakage" [expr {$with_spares * $uw <= $::env(LEAKAGE_LIMIT_UW)}] \
    [format "%.1f uW of standard cells with the spares at SS (%.1f uW of spares), limit %s uW" \
    [expr {$with_spares * $uw}] [expr {$spares * $uw}] $::env(LEAKAGE_LIMIT_UW)]
}
finish
