# times in ps, loads in fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# the reset synchronizers are bypassed, and every clock gate takes its functional enable or scan_en
set_case_analysis 1 [get_ports test_mode]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ports on clk, 4 ns each way
set core_in [get_ports {csi_tvalid csi_tdata[*] csi_tlast det_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports {csi_tready det_tvalid det_tdata[*] det_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# ports on ring_clk, 4 ns each way
set ring_in [get_ports {ring_in_valid ring_in_data[*] scan_in[8]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*] scan_out[8]}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# test_mode, constant in this mode, 4 ns on clk
set_input_delay {*}$core -max 4000 [get_ports test_mode]
set_input_delay {*}$core -min 0 [get_ports test_mode]

# scan_en, 4 ns on both clocks: chains 0 to 7 and the clock gates of ingest,
# broadcast, lanes, CFAR and the detection output are timed on clk, the SE
# pins of chain 8 on ring_clk
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$ring -max 4000 [get_ports scan_en] -add_delay
set_input_delay {*}$ring -min 0 [get_ports scan_en] -add_delay

# resets, 4 ns each on their own clock: through the bypass, rst_n reaches the
# core's control registers and the clears of its synchronizer, and ring_rst_n
# the ring's
set_input_delay {*}$core -max 4000 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# clock crossings
# The tester runs both clocks at 10 ns but not in a fixed phase. Crossings keep the functional bound
# of one core period, which the same layout must meet anyway.
set_max_delay 892.857 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# bound on the ring-to-core crossings, as above
set_max_delay 892.857 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# scan_en into the flops of each clock, from either clock's delay
# The test protocol changes scan_en only while the other clock is stopped, so its launch on one clock
# into the other clock's flops has one tester period, where the crossing bound above would count the
# port's 4 ns of input delay against one core period. The bound is written from the port, so it also
# holds the launch on the flops' own clock to one tester period, in place of its setup check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
# scan_en into the core, as above
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk]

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
