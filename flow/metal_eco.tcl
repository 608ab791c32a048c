set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib.tcl
source $flow_dir/corners.tcl
set block_dir $flow_dir/[flow::env FLOW_BLOCK]
source $block_dir/setup.tcl
set_thread_count $design(threads)
set reports [flow::stage_dir finish]
file mkdir $reports

flow::read_corner_views
read_db [flow::env FLOW_ECO_BASE]
flow::set_wire_values
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
set block [ord::get_db_block]

# base figures
# Every instance keeps its master and place, so these are compared after the
# change.
set base_places {}
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# edits
# The edit list connects spare pins to nets and makes the new nets. Each net
# that gains or loses a pin is rerouted, the tie nets that the spares leave
# included.
namespace eval eco {
  variable touched {}
}

proc eco::net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    flow::fail "net $name already exists"
  }
  odb::dbNet_create $block $name
}

proc eco::connect {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    flow::fail "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    flow::fail "no pin $inst_name/$pin or net $net_name"
  }
  # The spares and their tie nets are dont_touch against the repairs, which
  # also bars these edits, so each is released for its edit and marked again.
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    lappend eco::touched $old
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  lappend eco::touched $net
}

global_route -start_incremental
source [flow::env FLOW_ECO_EDITS]
set rerouted {}
foreach net [lsort -unique $eco::touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
puts "eco: [llength $rerouted] nets to route"
set handle [open $reports/rerouted.txt w]
puts $handle [join [lsort $rerouted] \n]
close $handle

# detailed route
set_thread_count [flow::env FLOW_ROUTE_THREADS $design(threads)]
flow::hook detailed_route
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer [lindex [split $design(signal_layers) -] 0] \
  -top_routing_layer [lindex [split $design(signal_layers) -] 1] -verbose 1
set_thread_count $design(threads)
set violations [detailed_route_num_drvs]
check_antennas -report_file $reports/antenna.rpt
set antennas [ant::antenna_violation_count]
if {$antennas > 0} {
  flow::fail "$antennas antenna violations, see $reports/antenna.rpt"
}

# fill
# The base is filled, so no gap may be left for the filler placement.
set fill_cells {}
foreach vt $design(vts) {
  foreach size {FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$vt
  }
}
set count [llength [$block getInsts]]
filler_placement $fill_cells
if {[llength [$block getInsts]] != $count} {
  flow::fail "fill added [expr {[llength [$block getInsts]] - $count}] cells to the base"
}
global_connect
flow::check_supplies

# base layers
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_places $name]
      || [dict get $base_places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0 || [dict size $base_places] != [llength [$block getInsts]]} {
  flow::fail "$moved instances differ from the base"
}
puts "eco: $violations routing violations, $antennas antenna violations, instances and places as in the base"

write_db $reports/$design(top).odb
write_def $reports/$design(top).def
write_verilog -remove_cells [list $design(tap) FILLER* DECAP*] $reports/$design(top).v

# timing on extracted parasitics
flow::extract $reports/$design(top).spef
set ::clock_tree_built 1
flow::read_constraints
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/endpoints.rpt
flow::report_corners "eco: extracted," $reports
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts [format "eco: functional, ss setup %.1f ps, hold %.1f ps" [worst_slack -corner ss -max] \
  [worst_slack -corner ss -min]]

# the new paths
# Every pin of the change is timed through, at both corners.
set eco_pins {}
foreach net_name $rerouted {
  if {[string match eco_* $net_name]} {
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend eco_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
if {[llength $eco_pins] == 0} {
  flow::fail "no input pin on a net of the change"
}
foreach corner {ss ff} {
  foreach delay {max min} {
    report_checks -corner $corner -path_delay $delay -through $eco_pins -group_path_count 20 \
      -fields {slew capacitance} -digits 1 > $reports/eco_${delay}_$corner.rpt
  }
}
puts "eco: [llength $eco_pins] pins of the change reported in $reports/eco_*.rpt"
