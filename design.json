{
  "top": "albion_ade",
  "files": [
    "rtl/ade_pkg.sv",
    "rtl/ade_sync.sv",
    "rtl/ade_reset_sync.sv",
    "rtl/ade_check_start.sv",
    "rtl/ade_clock_gate.sv",
    "rtl/ade_sram_256x128.sv",
    "rtl/ade_sram_256x64.sv",
    "rtl/ade_sram_64x256.sv",
    "rtl/ade_sram_rf128x64.sv",
    "rtl/ade_hc_adder.sv",
    "rtl/ade_lane.sv",
    "rtl/ade_broadcast.sv",
    "rtl/ade_sequencer.sv",
    "rtl/ade_ingest.sv",
    "rtl/ade_corner_turn.sv",
    "rtl/ade_doppler_store.sv",
    "rtl/ade_power.sv",
    "rtl/ade_cfar.sv",
    "rtl/ade_det_out.sv",
    "rtl/ade_ring.sv",
    "rtl/ade_cfg_sync.sv",
    "rtl/albion_ade.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.892857, "target_ns": 0.892857},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "albion_ade_tb",
    "files": ["tb/albion_ade_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=random", "+test=clutter", "+test=config", "+test=framing", "+test=saturation",
                 "+test=hop32", "+test=core_reset", "+test=ring_reset", "+test=min_reset", "+test=backpressure", "+test=ring"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ade_model.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x128", "fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/albion_ade/setup.tcl", "sdc": ["constraints/albion_ade.sdc"]},
  "goal": {"figure": "cube_lane_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
