include = "signoff/albion_ade.limits.toml"
design = "design.json"

[files]
synth = "build/albion_ade/synth/albion_ade.v"
def = "build/albion_ade/final.def"
gds = "build/albion_ade/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/albion_ade.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/albion_ade_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/albion_ade_capture.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, so the chains and their outputs exist only in the layout"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.cfg_req", "u_cfg_sync.status_req"]
reason = "four-phase requests from the ring side, each into a two-flop ade_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.cfg_ack", "u_cfg_sync.status_ack", "u_cfg_sync.core_ready"]
reason = "acknowledges and the core-ready level from the core side, each into a two-flop ade_sync on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_committed", "u_cfg_sync.send_command"]
reason = "the committed set with its command bits, and the flag that marks a commit from a resend, stay stable while the configuration request is high, and the core loads them only once it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.status_holding"]
reason = "the core's status copy stays stable from its load until the acknowledge falls, and the ring takes it only once it sees the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its ade_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, and the tester holds the resets steady while the chains shift"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "test_mode bypasses both reset synchronizers, and the tester drives each reset as an input timed on its own clock, rst_n on clk and ring_rst_n on ring_clk, with setup, hold, recovery and removal checked"

# runs in coverage and mutants; the bench check takes only the main testbench
[[extra_bench]]
top = "reset_cases_tb"
files = ["tb/reset_cases_tb.sv"]
plusargs = ["+test=commit_at_ring_reset", "+test=capture_reset"]
