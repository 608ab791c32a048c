set out_dir $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count $::env(SYNTH_THREADS)

# libraries
# LVT comes first, so that its units lead. The SRAM views are in ns and pF, so they come last.
read_liberty $::env(SYNTH_LIBS)
foreach macro $::env(SYNTH_SRAM_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SYNTH_SRAM_MACROS) {
  read_lef -library $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# cells
# The layout swaps every DFFHQN for its SDFH scan twin after the floorplan, so flops without
# a twin are barred, and so are the scan flops themselves. The fractional sizes are barred
# as in the platform.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# registers
# Registers keep their RTL names and polarity, and none is merged or dropped as constant,
# so that the floorplan finds the sliced registers and the equivalence check pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}

# the grade's defines, none for the 1.12 GHz grade
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach name $::env(SYNTH_DEFINES) {
    lappend defines -define $name
  }
}
read_rtl -top albion_ade -ignore_assertions {*}$defines {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis aims at a late cell derate 5% above the sign-off one, as room for placement and the scan swap.
set_timing_derate -late -cell_delay 1.10

# clock gates of ade_clock_gate stay, also where a gate is always enabled
set gates [get_cells -hierarchical *.u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# effort of the build, the default unless a level names one
set options {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  lappend options -effort $::env(SYNTH_EFFORT)
}

file mkdir $out_dir/reports
file delete -force $out_dir/stages
synthesize {*}$options -stages $out_dir/stages

write_netlist $out_dir/albion_ade.v
file copy -force $::env(SYNTH_SDC) $out_dir/albion_ade.sdc
write_register_record $out_dir/reports/registers.tsv

report_results > $out_dir/reports/results.txt
report_cell_usage -flat > $out_dir/reports/cells.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20 > $out_dir/reports/paths.txt
report_self_check > $out_dir/reports/self_check.txt
