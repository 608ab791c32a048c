# usage: make path-groups (or fast-path-groups), or the router with -exit
# scripts/path_groups.tcl, FLOW_STAGE and the variables that make exports
# Worst setup path at SS of each datapath group on a saved stage, with the
# parasitics that the stage estimates from placement.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/lib.tcl
source $flow_dir/[flow::env FLOW_BLOCK]/setup.tcl
set_thread_count $design(threads)
set stage [flow::env FLOW_STAGE place]
set reports [file join [flow::stage_dir $stage] path_groups]
file mkdir $reports

flow::load $stage
flow::set_wire_values
if {$stage in {floorplan scan place stitch}} {
  flow::read_constraints
} else {
  # port budgets count from the mean arrival of the tree, as in the stages
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  flow::read_constraints
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# groups, first match wins
# Each is named by patterns on the start and end of a path, where a port
# stands as port:NAME and an SRAM pin as its macro instance.
set groups {
  "det_tready to the output stage" {port:det_tready} *
  "CSI inputs" {port:csi_*} *
  "detection outputs" * {port:det_*}
  "csi_tready output" * {port:csi_tready}
  "read staging to broadcast" {u_corner_turn.rd_stage*} {u_broadcast.*}
  "corner-turn read staging" * {u_corner_turn.rd_stage*}
  "SRAM reads" {*.u_macro} *
  "SRAM inputs" * {*.u_macro}
  "broadcast to lane operands" {u_broadcast.*} {g_lane*.u_lane.sample_*}
  "lane operands (stage 4)" * {g_lane*.u_lane.sample_* g_lane*.u_lane.weight_*}
  "lane products (stage 5)" * {g_lane*.u_lane.product_*}
  "lane sums (stage 6)" * {g_lane*.u_lane.sum_*}
  "lane accumulators" * {g_lane*.u_lane.acc_*}
  "lane results" * {g_lane*.u_lane.res_data* g_lane*.u_lane.tag_out*}
  "lanes, other" * {g_lane*}
  "power unit squares" * {u_power.square_*}
  "power unit sums" * {u_power.power* u_power.beam_sum* u_power.even_sum* u_power.pair_sum*}
  "power unit, other" * {u_power.*}
  "CFAR window sums" * {u_cfar.s1_* u_cfar.s2_* u_cfar.s3_*}
  "CFAR, other" * {u_cfar.*}
  "broadcast" * {u_broadcast.*}
  "sequencer" * {u_sequencer.*}
  "other" * *
  "scan enables and resets" - -
  "ring_clk and crossings" - -
}

proc point_name {pin} {
  set name [string map {\\ ""} [get_full_name $pin]]
  if {[get_property $pin is_port]} {
    return "port:$name"
  }
  return [join [lrange [split $name /] 0 end-1] /]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# each lane's operands, products and sums apart
set lane_parts {
  operands {sample_* weight_*}
  products {partial_* product_*}
  sums {sum_*}
}
proc lane_part {end} {
  if {![regexp {^g_lane\[([0-9]+)\]\.u_lane\.(.*)$} $end -> lane register]} {
    return ""
  }
  foreach {part patterns} $::lane_parts {
    if {[matches $register $patterns]} {
      return "lane $lane $part"
    }
  }
  return ""
}

set worst [dict create]
set count [dict create]
set lane_worst [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path $paths {
  set start [point_name [get_property $path startpoint]]
  set end [point_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set clocks [lmap key {startpoint_clock endpoint_clock} {
    set clock [get_property $path $key]
    expr {$clock eq "" ? "" : [get_full_name $clock]}
  }]
  set pin [lindex [split [get_full_name [get_property $path endpoint]] /] end]
  if {$pin in {SE RESETN SETN}} {
    set found "scan enables and resets"
  } elseif {"ring_clk" in $clocks} {
    set found "ring_clk and crossings"
  } else {
    foreach {group from to} $groups {
      if {[matches $start $from] && [matches $end $to]} {
        set found $group
        break
      }
    }
  }
  dict incr count $found
  set part [lane_part $end]
  if {$part ne "" && $found ni {"scan enables and resets" "ring_clk and crossings"}} {
    if {![dict exists $lane_worst $part] || $slack < [lindex [dict get $lane_worst $part] 0]} {
      dict set lane_worst $part [list $slack $start $end]
    }
  }
  if {![dict exists $worst $found] || $slack < [lindex [dict get $worst $found] 0]} {
    dict set worst $found [list $slack $path $start $end]
  }
}

set index 0
foreach {group from to} $groups {
  if {![dict exists $worst $group]} {
    puts [format "groups: %-32s no path" $group]
    continue
  }
  lassign [dict get $worst $group] slack path start end
  incr index
  set file [file join $reports [format "%02d.rpt" $index]]
  set handle [open $file w]
  puts $handle "$group: worst of [dict get $count $group] endpoints"
  close $handle
  report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] -path_delay max \
    -fields {slew capacitance fanout} -digits 1 >> $file
  puts [format "groups: %-32s %7.1f ps over %5d endpoints, %s to %s (%s)" $group $slack [dict get $count $group] \
    $start $end [file tail $file]]
}
# The sequencer closes a loop in one cycle from ingest's slot flags through
# its hold and issue logic, ingest's write request and back to the read
# request at the corner-turn pin registers.
set loop [find_timing_paths -path_delay max -from [get_cells u_ingest.*] -to [get_cells u_corner_turn.*]]
if {[llength $loop] == 0} {
  puts "groups: ingest to corner turn                no path"
} else {
  set path [lindex $loop 0]
  set file [file join $reports loop.rpt]
  report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] -path_delay max \
    -fields {slew capacitance fanout} -digits 1 > $file
  puts [format "groups: %-32s %7.1f ps, %s to %s (%s)" "ingest to corner turn" [get_property $path slack] \
    [point_name [get_property $path startpoint]] [point_name [get_property $path endpoint]] [file tail $file]]
}

foreach part [lsort -dictionary [dict keys $lane_worst]] {
  lassign [dict get $lane_worst $part] slack start end
  puts [format "groups: %-32s %7.1f ps, %s to %s" $part $slack $start $end]
}
puts [format "groups: worst slack %.1f ps, total negative slack %.1f ps at SS" [worst_slack -max] \
  [total_negative_slack -max]]
