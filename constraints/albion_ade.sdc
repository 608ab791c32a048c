# times in ps, loads in fF

# clocks
create_clock -name clk -period 892.857 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Sign-off holds the test controls at their functional values. The flow leaves them free, so that
# placement and repair also time the shift paths at the core period and fix their hold.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan shift is off in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # the reset synchronizers are in use in functional mode
  set_case_analysis 0 [get_ports test_mode]
}

# The layout stages add a hold margin of their own at the inputs and time the test controls at the
# shift budget. Sign-off, synthesis and the hand-off views read the constraints without both.
set layout_only [expr {![info exists ::env(SIGNOFF_MODE)] && [info exists ::layout_stage] && $::layout_stage}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Sign-off counts the input budgets from the register nearest the mean arrival of the extracted tree, one
# corner at a time. The layout stages pick it from estimated wires with both corners loaded, which left
# the CSI inputs 3.3 ps less hold slack at sign-off than in the flow's last timing of release 1.0 (+6.3
# against +9.6 ps at FF). The inputs of both clocks get 10 ps of hold margin of their own there. Without
# it the ring inputs ended at +5.0 ps at FF in release 1.1.
if {$layout_only} {
  set core_in_min -10
  set ring_in_min -10
} else {
  set core_in_min 0
  set ring_in_min 0
}

# CSI stream
set csi_in [get_ports {csi_tvalid csi_tdata[*] csi_tlast}]
set_input_delay {*}$core -max 360 $csi_in
set_input_delay {*}$core -min $core_in_min $csi_in
set_output_delay {*}$core -max 360 [get_ports csi_tready]
set_output_delay {*}$core -min 0 [get_ports csi_tready]

# detection stream
set det_out [get_ports {det_tvalid det_tdata[*] det_tlast}]
set_input_delay {*}$core -max 445 [get_ports det_tready]
set_input_delay {*}$core -min $core_in_min [get_ports det_tready]
set_output_delay {*}$core -max 445 $det_out
set_output_delay {*}$core -min 0 $det_out

# ring
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 4500 $ring_in
set_input_delay {*}$ring -min $ring_in_min $ring_in
set_output_delay {*}$ring -max 4500 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# scan and test, 40% of the period of each chain's clock
# The test controls are timed against clk alone. Their paths into the ring domain are held by the crossing bound below.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_outs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 357.143 $core_chains
set_input_delay {*}$core -min $core_in_min $core_chains
set_output_delay {*}$core -max 357.143 $core_chain_outs
set_output_delay {*}$core -min 0 $core_chain_outs
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min $ring_in_min [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]
set_input_delay {*}$core -max 357.143 $test_controls
set_input_delay {*}$core -min 0 $test_controls

# The test controls change only while both clocks are stopped or run at the shift period of 10 ns, and
# sign-off holds them constant in each mode. The layout stages leave them free, so that the shift paths
# get hold repair, and give their paths seven core periods, 5.89 ns inside the block after the 357 ps
# outside, which is no more than the 6 ns that the shift mode's 4 ns budget leaves. Their buffer trees
# are then built for slew, capacitance and fanout. Synthesis keeps the core period on them, as at the
# RTL freeze, so that its netlist stays the same.
if {$layout_only} {
  # seven core periods for the test controls in the layout stages
  set_multicycle_path -setup 7 -from $test_controls
  # hold stays on the launch edge
  set_multicycle_path -hold 6 -from $test_controls
}

# clock crossings
# clk and ring_clk are asynchronous. Every crossing ends on an ade_sync first stage or carries data
# that a four-phase handshake holds stable, so each is bounded to one core period instead of cut.
set_max_delay 892.857 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# bound on the ring-to-core crossings, as above
set_max_delay 892.857 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# asynchronous resets
# rst_n clears the core reset synchronizer at any time. It must reach it, and the test bypass, within one core period.
set_max_delay 892.857 -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous reset has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n clears the ring reset synchronizer, bounded to one ring period
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# an asynchronous reset has no hold relation to ring_clk
set_false_path -hold -from [get_ports ring_rst_n]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their own delays get twice the usual derate.
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}
