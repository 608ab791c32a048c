# least hold slack of each input port group at one corner, with sign-off's
# extracted parasitics and the functional constraints as sign-off reads them
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set corner $::env(CHECK_CORNER)
set limit $::env(PORT_HOLD_PS)
set failed 0

proc check {name ok text} {
  global failed
  if {$ok} {
    puts "pass  $name: $text"
  } else {
    puts "FAIL  $name: $text"
    incr failed
  }
}

foreach file [list $::env(CHECK_DEF) $::env(CHECK_SPEF)] {
  if {![file exists $file]} {
    puts "FAIL  read: $file: no such file"
    exit 1
  }
}

# views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# The first Liberty read sets the time unit, so the cells' (ps) come first.
foreach vt {R L SL} {
  set lib $platform/lib/NLDM/asap7sc7p5t
  foreach kind {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
      SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty ${lib}_[format $kind ${vt}VT $corner]
  }
}
set macros {fakeregfile_128x64 fakeram_256x128 fakeram7_256x256 fakeram7_64x256 fakeram_256x64}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)

# constraints as sign-off reads them
set mode [expr {[info exists ::env(PORT_HOLD_MODE)] ? $::env(PORT_HOLD_MODE) : "func"}]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set groups [dict create csi {csi_tvalid csi_tdata[*] csi_tlast} det {det_tready} \
  ring {ring_in_valid ring_in_data[*]} scan {scan_in[*]}]
if {[info exists ::env(PORT_HOLD_GROUPS)]} {
  set groups $::env(PORT_HOLD_GROUPS)
}
dict for {group patterns} $groups {
  set worst ""
  foreach path [find_timing_paths -path_delay min -from [get_ports $patterns] -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set name [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
    }
  }
  if {$worst eq ""} {
    check "$group hold" 0 "no hold path from [join $patterns { }]"
    continue
  }
  puts [format "port-hold: %s %s %s %.1f ps from %s to %s" $mode $corner $group $worst $name $end]
  check "$group hold" [expr {$worst >= $limit}] [format "%.1f ps at %s, at least %s ps" $worst $corner $limit]
}
puts "[expr {$failed ? "failed" : "passed"}]"
exit [expr {$failed ? 1 : 0}]
