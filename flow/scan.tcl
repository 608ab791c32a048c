set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib.tcl
set block_dir $flow_dir/[flow::env FLOW_BLOCK]
source $block_dir/setup.tcl
set_thread_count $design(threads)

flow::load floorplan

set swapped [flow::swap_scan_flops $design(scan_flops) $design(scan_enable)]
puts "scan: $swapped flops swapped"
set left [flow::unscanned_flops $design(flops) $design(scan_exempt)]
if {[llength $left] > 0} {
  puts "scan: not swapped: [join [lrange $left 0 19] {, }]"
  flow::fail "[llength $left] flops have no scan twin"
}
flow::hook scan

flow::check_supplies -floorplanning
flow::save scan
