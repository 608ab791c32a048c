set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib.tcl
set block_dir $flow_dir/[flow::env FLOW_BLOCK]
source $block_dir/setup.tcl
set_thread_count $design(threads)
set reports [flow::stage_dir place]
file mkdir $reports

flow::load scan
flow::read_constraints
flow::set_wire_values
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
set_dont_use $design(dont_use)

source $block_dir/slices.tcl
flow::write_sites $reports/slices.tsv

flow::hook global_place
global_placement -timing_driven -density $design(place_density)

# spare cells, legalized with the rest
source $flow_dir/spares.tcl
source $block_dir/spares.tcl

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
spares::report 27.0

flow::check_macros
flow::check_supplies
flow::check_unconstrained $reports/unconstrained.rpt

# timing at the slow corner, from placement parasitics
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/timing.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
lassign [flow::instance_area] cell_area macro_area
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[flow::um [$core dx]] * [flow::um [$core dy]]}]
puts [format "place: worst slack %.1f ps, total negative slack %.1f ps, cells %.0f um2, utilization %.1f%%" \
  [worst_slack -max] [total_negative_slack -max] $cell_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
flow::hook place_done

flow::save place
