set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib.tcl
source $flow_dir/corners.tcl
set block_dir $flow_dir/[flow::env FLOW_BLOCK]
source $block_dir/setup.tcl
set_thread_count $design(threads)
set reports [flow::stage_dir finish]
file mkdir $reports

flow::load_corners capture_eco

# threshold voltage swaps
# The flavours of a cell share pins and outline, so the routes stand. A list
# made from another routed database stops the stage.
set swaps [file join [flow::stage_dir leakage] swaps.tsv]
set handle [open $swaps]
gets $handle header
if {$header ne "instance\told_master\tnew_master"} {
  flow::fail "$swaps has no header"
}
set swapped 0
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name old new
  if {[string match $design(spares) $name]} {
    flow::fail "$swaps: $name is a spare cell, whose master stays as placed"
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    flow::fail "$swaps: $name is not a $old in the routed database"
  }
  set master [[ord::get_db] findMaster $new]
  if {$master eq "NULL" || ![$inst swapMaster $master] || [[$inst getMaster] getName] ne $new} {
    flow::fail "$swaps: $name could not become a $new"
  }
  incr swapped
}
close $handle
puts "finish: $swapped threshold voltage swaps from $swaps"

# hand-off views
# They are written before extraction, which drops the router's patches from
# the database.
write_db $reports/$design(top).odb
write_def $reports/$design(top).def
write_verilog -remove_cells [list $design(tap) FILLER* DECAP*] $reports/$design(top).v

# timing on extracted parasitics
# The constraints are read once the parasitics stand, as sign-off reads
# them, so that the port budgets count from the same kind of arrival.
flow::extract $reports/$design(top).spef
set ::clock_tree_built 1
flow::read_constraints
set_propagated_clock [all_clocks]
report_clock_skew -digits 1 > $reports/skew.rpt
report_clock_latency -digits 1 > $reports/latency.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/endpoints.rpt
flow::report_corners "finish: extracted," $reports

# timing with the test controls at their functional values, as the views
# deliver it
# The inputs keep the hold margin of the layout stages here, which can only
# lower the hold figure.
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts [format "finish: functional, ss setup %.1f ps, hold %.1f ps" [worst_slack -corner ss -max] \
  [worst_slack -corner ss -min]]

# cells without fill, taps counted
set cells 0
set cell_area 0
set macro_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [[ord::get_db_block] getCoreArea]
puts [format "finish: %d cells, %.0f um2 without fill, utilization %.1f%%" $cells $cell_area \
  [expr {100 * ($cell_area + $macro_area) / ([flow::um [$core dx]] * [flow::um [$core dy]])}]]
flow::hook finish_done
