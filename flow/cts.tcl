set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib.tcl
source $flow_dir/corners.tcl
set block_dir $flow_dir/[flow::env FLOW_BLOCK]
source $block_dir/setup.tcl
set_thread_count $design(threads)
set reports [flow::stage_dir cts]
file mkdir $reports

flow::load_corners stitch
flow::read_constraints
flow::set_wire_values
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
set_dont_use $design(dont_use)

source $block_dir/clock.tcl
source $flow_dir/chains.tcl
detailed_placement

# spare flops
# They stayed free for the tree builder and the chain order, and are kept
# from the repairs from here on.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $design(spares) [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "cts: $spare_flops spare flops on the tree and in the chains, now dont_touch"

# Port budgets count from the mean arrival of the tree, so the constraints
# are read again once it stands, with its wires estimated.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
flow::read_constraints
set_propagated_clock [all_clocks]
file mkdir $reports/tree
report_clock_skew -digits 1 > $reports/tree/skew.rpt
report_clock_latency -digits 1 > $reports/tree/latency.rpt
flow::report_corners "cts: on the tree," $reports/tree

set repair_parasitics -placement
source $block_dir/eco.tcl
check_placement -verbose

flow::check_supplies
flow::check_unconstrained $reports/unconstrained.rpt
estimate_parasitics -placement
flow::report_corners "cts: after repair," $reports
lassign [flow::instance_area] cell_area macro_area
set core [[ord::get_db_block] getCoreArea]
puts [format "cts: cells %.0f um2, utilization %.1f%%" $cell_area \
  [expr {100 * ($cell_area + $macro_area) / ([flow::um [$core dx]] * [flow::um [$core dy]])}]]
flow::hook cts_done

flow::save cts
