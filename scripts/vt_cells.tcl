# usage: make vt-cells (or square-vt-cells), or the router with -exit
# scripts/vt_cells.tcl, FLOW_STAGE and the variables that make exports
# Threshold voltage, leakage at SS and worst setup slack at SS through every
# standard cell of a saved stage, timed on the stage's own extraction.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/lib.tcl
source $flow_dir/corners.tcl
source $flow_dir/[flow::env FLOW_BLOCK]/setup.tcl
set_thread_count $design(threads)
set stage [flow::env FLOW_STAGE finish]
set spef [file join [flow::stage_dir $stage] $design(top).spef]
if {![file exists $spef]} {
  flow::fail "no extraction $spef for stage $stage"
}

flow::load_corners $stage
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
flow::read_constraints
set_propagated_clock [all_clocks]
puts [format "vt-cells: worst setup at SS %.1f ps" [worst_slack -corner ss -max]]

set ss_scene ""
foreach scene [sta::scenes] {
  if {[$scene name] eq "ss"} {
    set ss_scene $scene
  }
}
if {$ss_scene eq ""} {
  flow::fail "no scene ss"
}

# one line a standard cell
# Slack is the worst setup slack of the cell's pins over both corners, which
# is the SS one. A cell on no timed path gets none.
set out [file join [flow::stage_dir $stage] vt_cells.tsv]
set handle [open $out.new w]
puts $handle "instance\tmaster\tvt\tleakage_nw\tslack_ps"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    flow::fail "[$inst getName] ([$master getName]) has no threshold voltage in its name"
  }
  set instance [sta::db_inst_to_sta $inst]
  if {[$instance liberty_cell] eq "NULL"} {
    flow::fail "[$inst getName] ([$master getName]) has no Liberty cell"
  }
  set worst ""
  foreach pin [get_pins -quiet -of_objects $instance] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  set leakage [expr {1e9 * [lindex [sta::instance_power $instance $ss_scene] 2]}]
  puts $handle [format "%s\t%s\t%s\t%.4f\t%s" [$inst getName] [$master getName] $vt $leakage \
    [expr {$worst eq "" ? "" : [format %.1f $worst]}]]
  incr count
}
close $handle
file rename -force $out.new $out
puts "vt-cells: $count cells written to $out"
