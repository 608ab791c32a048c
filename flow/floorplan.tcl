set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib.tcl
set block_dir $flow_dir/[flow::env FLOW_BLOCK]
source $block_dir/setup.tcl
set_thread_count $design(threads)

flow::read_views
read_verilog $design(netlist)
link_design $design(top)
flow::read_constraints
flow::hook floorplan

source $block_dir/floorplan.tcl

flow::check_macros
flow::check_supplies -floorplanning
flow::save floorplan
