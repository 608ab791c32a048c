# Setup and hold are timed at both corners in one session. The SRAM views
# exist at the typical corner only, so both corners read the same file.
proc flow::read_corner_views {} {
  foreach lef $::design(lefs) {
    read_lef $lef
  }
  define_corners ss ff
  foreach lib $::design(libs) {
    read_liberty -corner ss $lib
    read_liberty -corner ff [string map {_SS_ _FF_} $lib]
  }
}

proc flow::load_corners {stage} {
  flow::read_corner_views
  read_db [file join [flow::stage_dir $stage] $::design(top).odb]
}

# The extraction rules have one corner, so both corners take the same
# parasitics, read once for each as sign-off does.
proc flow::extract {file} {
  extract_parasitics -ext_model_file [file join $::design(platform) rcx_patterns.rules]
  write_spef $file
  foreach corner {ss ff} {
    read_spef -corner $corner $file
  }
}

# worst and total slack of setup and hold at each corner, and the reports
# behind them
proc flow::report_corners {label dir} {
  set line {}
  foreach corner {ss ff} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
      -digits 1 > $dir/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew capacitance fanout} \
      -digits 1 > $dir/hold_$corner.rpt
    lappend line [format "%s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt
  puts "$label [join $line {; }]"
}
