set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib.tcl
source $flow_dir/corners.tcl
set block_dir $flow_dir/[flow::env FLOW_BLOCK]
source $block_dir/setup.tcl
set_thread_count $design(threads)
set reports [flow::stage_dir route]
file mkdir $reports

flow::load_corners cts
flow::set_wire_values
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
set ::clock_tree_built 1
estimate_parasitics -placement
flow::read_constraints
set_propagated_clock [all_clocks]
set_dont_use $design(dont_use)

# global route
# The router stops on overflow, so a route that passes here has none.
set_global_routing_layer_adjustment $design(signal_layers) 0.25
flow::hook global_route
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
flow::report_corners "route: at global route," $reports

# repair on global routes
global_route -start_incremental
set repair_parasitics -global_routing
source $block_dir/eco.tcl
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
flow::report_corners "route: after repair," $reports
check_placement -verbose

# fill
# Fill goes in ahead of the detailed route, because the decap cells have M1
# shapes that wires laid before them could touch. The filler placement gives
# each gap fill of the implant of the cell on its left, and stops when no
# offered cell has it, so fillers of all three threshold voltages are
# offered. Decaps are offered in RVT only, because their transistors leak
# and the lower threshold voltages leak more. Gaps beside LVT and SLVT cells
# then get fillers alone. The kit's only rule on the threshold implants is
# that they may not overlap, so any flavour may abut any other.
set fill_cells {}
foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1} {
  lappend fill_cells ${size}_ASAP7_75t_R
}
foreach vt $design(vts) {
  foreach size {FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# detailed route
set_thread_count [flow::env FLOW_ROUTE_THREADS $design(threads)]
flow::hook detailed_route
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer [lindex [split $design(signal_layers) -] 0] \
  -top_routing_layer [lindex [split $design(signal_layers) -] 1] -verbose 1
set_thread_count $design(threads)
set violations [detailed_route_num_drvs]

# antennas
# The kit's technology LEF has no antenna rules and it has no diode cell, so
# any violation found here stops the stage.
check_antennas -report_file $reports/antenna.rpt
set antennas [ant::antenna_violation_count]
if {$antennas > 0} {
  flow::fail "$antennas antenna violations, see $reports/antenna.rpt"
}

global_connect
flow::check_supplies
puts "route: $violations routing violations, $antennas antenna violations"
flow::hook route_done

flow::save route
