kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.892857

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["csi_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["det_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
optional = true

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_64x256 = 4.0
fakeram_256x64 = 2.0
fakeregfile_128x64 = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "cube_lane_cycles"
value = "bench_cube_cycles * bench_lanes"
max = 290000

[[goal]]
figure = "die_area_um2"
min = 29113.0
max = 29114.0
