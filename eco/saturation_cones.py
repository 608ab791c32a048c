# new logic of STATUS bit 5, as gates on spare cells
# Signals are functions of base registers, given per pattern. A signal with a
# care function only has to match where care is 1, and the gates below
# always qualify it with that condition.

LANES = 5
ACC_W = 36
SAMPLE_W = 16


def clip(acc, shift):
    value = [a - (1 << ACC_W) if a >> (ACC_W - 1) else a for a in acc]
    top = [((v >> s) & ((1 << ACC_W) - 1)) >> (SAMPLE_W - 1) for v, s in zip(value, shift)]
    return [int(t not in (0, (1 << (ACC_W - SAMPLE_W + 1)) - 1)) for t in top]


def lane_clip(lane, part):
    base = f"g_lane[{lane}].u_lane."
    return lambda r: clip(r.word(base + "acc_" + part, ACC_W), r.word(base + "step7_shift", 5))


def lane_load(lane):
    base = f"g_lane[{lane}].u_lane."
    return lambda r: [v & e & l for v, e, l in zip(r.bit(base + "step_valid[7]"), r.bit(base + "step_enable[7]"),
                                                   r.bit(base + "step_last[7]"))]


def carry(augend, addend, width=32):
    return lambda r: [(a + b) >> width for a, b in zip(augend(r), addend(r))]


def half(name, index):
    return lambda r: [(w >> (32 * index)) & 0xFFFFFFFF for w in r.word(name, 64)]


SIGNALS = {}
for lane in range(LANES):
    SIGNALS[f"clip_i{lane}"] = {"function": lane_clip(lane, "i")}
    SIGNALS[f"clip_q{lane}"] = {"function": lane_clip(lane, "q")}
    SIGNALS[f"load{lane}"] = {"function": lane_load(lane)}

# power sums, each carry qualified by the cycle that uses it
SIGNALS["beam_carry"] = {
    "function": carry(lambda r: r.word("u_power.beam_sum", 32), lambda r: r.word("u_power.power", 32)),
    "care": lambda r: [v & (s != 0) for v, s in zip(r.bit("u_power.power_valid"), r.word("u_power.power_subarray", 2))],
}
SIGNALS["map_carry_low"] = {
    "function": carry(half("u_power.map_stage", 0), half("u_power.pair_sum", 0)),
    "care": lambda r: [1 - f for f in r.bit("u_power.pair_first_tone")],
}
SIGNALS["map_carry_high"] = {
    "function": carry(half("u_power.map_stage", 1), half("u_power.pair_sum", 1)),
    "care": lambda r: [1 - f for f in r.bit("u_power.pair_first_tone")],
}


# resets and status handshakes
def reset_ok(name, port):
    return lambda r: [p if t else h for t, p, h in zip(r.port("test_mode"), r.port(port), r.bit(name + ".hold_stage[1]"))]


core_ok = reset_ok("u_core_reset", "rst_n")
ring_ok = reset_ok("u_ring_reset", "ring_rst_n")
# The core's reset reaches the whole die through its tree, so each gate takes
# it from the tree's nearest net rather than loading the tree's root.
SIGNALS["core_ok"] = {"function": core_ok, "nearest": True}
SIGNALS["status_load"] = {
    "function": lambda r: [o & q & (1 - a) for o, q, a in zip(core_ok(r), r.bit("u_cfg_sync.u_status_req.q"),
                                                             r.bit("u_cfg_sync.status_ack"))],
}
# The shown status loads on a take or in reset, with the holding copy or zero.
SIGNALS["ring_ok"] = {"function": ring_ok}
SIGNALS["ring_load"] = {
    "function": lambda r: [(1 - o) | (q & a) for o, q, a in zip(ring_ok(r), r.bit("u_cfg_sync.status_req"),
                                                               r.bit("u_cfg_sync.u_status_ack.q"))],
}


# ring node, a read of STATUS answered in this cycle
NODE = 0x15


def answer_read(r):
    frame = r.word("u_ring.in_frame", 48)
    return [v & (((f >> 40) & 0x3F) == NODE) & (1 - ((f >> 46) & 1)) & (1 - ((f >> 47) & 1))
            for v, f in zip(r.bit("u_ring.in_valid"), frame)]


SIGNALS["answer_read"] = {"function": answer_read}
SIGNALS["status_address"] = {"function": lambda r: [int(((f >> 32) & 0xFF) == 0x08) for f in r.word("u_ring.in_frame", 48)]}

# Most random frames are for another node or address, so the frame's header
# bits lean towards a read of STATUS at this node.
STATUS_READ_HEADER = (NODE << 40) | (0x08 << 32)
BIAS = {f"u_ring.in_frame[{bit}]": ((STATUS_READ_HEADER >> bit) & 1, 0.9) for bit in range(32, 48)}
BIAS["u_ring.in_valid"] = (1, 0.9)

# new registers, each on a spare flop near what it samples
FLOPS = [
    {"name": f"lane{lane}_clipped", "register": f"g_lane[{lane}].u_lane.res_clipped", "clock": "clk",
     "d": f"gate:lane{lane}_clip", "near": f"signal:clip_i{lane}"}
    for lane in range(LANES)
] + [
    {"name": "sum_clipped", "register": "u_power.sum_clipped", "clock": "clk",
     "d": "gate:power_clip", "near": "signal:beam_carry"},
    {"name": "saturated", "register": "u_power.saturated", "clock": "clk",
     "d": "gate:sticky", "near": "qn:u_power.power_valid"},
    # The sign-off configuration names this flop as the source of a crossing.
    {"name": "holding_saturated", "register": "u_cfg_sync.status_holding[35]", "clock": "clk",
     "d": "gate:holding_next", "near": "signal:status_load", "spare": "spare_29_flop_0"},
    {"name": "shown_saturated", "register": "u_cfg_sync.ring_status[35]", "clock": "ring_clk",
     "d": "gate:shown_next", "near": "signal:ring_load"},
]

# The load enable runs to a clock gate far from the clip nets, so a buffer by
# its driver carries it and the gate's enable keeps its slew.
GATES = [
    {"name": f"load{lane}_repeated", "kind": "BUF", "inputs": [f"signal:load{lane}"], "by_driver": True}
    for lane in range(LANES)
] + [
    {"name": f"lane{lane}_clip", "kind": "OA21",
     "inputs": [f"signal:clip_i{lane}", f"signal:clip_q{lane}", f"gate:load{lane}_repeated"]}
    for lane in range(LANES)
] + [
    # power sums
    # The beam sum's carry comes at the end of its adder, so the gates after
    # it stand by the flag's flop and the register inputs travel instead.
    {"name": "subarray_nonzero", "kind": "NAND2",
     "inputs": ["qn:u_power.power_subarray[0]", "qn:u_power.power_subarray[1]"]},
    {"name": "beam_clip_n", "kind": "NAND2", "inputs": ["gate:subarray_nonzero", "signal:beam_carry"],
     "near": "flop:sum_clipped"},
    {"name": "beam_clip", "kind": "NOR2", "inputs": ["qn:u_power.power_valid", "gate:beam_clip_n"],
     "near": "flop:sum_clipped"},
    {"name": "map_add", "kind": "NOR2", "inputs": ["qn:u_power.rmw_stage", "q:u_power.pair_first_tone"]},
    {"name": "map_carry", "kind": "NAND2", "inputs": ["signaln:map_carry_low", "signaln:map_carry_high"]},
    {"name": "power_clip", "kind": "AO21", "inputs": ["gate:map_add", "gate:map_carry", "gate:beam_clip"],
     "near": "flop:sum_clipped"},
    # sticky bit
    {"name": "clipped_01", "kind": "NAND2", "inputs": ["flop:lane0_clipped", "flop:lane1_clipped"]},
    {"name": "clipped_23", "kind": "NAND2", "inputs": ["flop:lane2_clipped", "flop:lane3_clipped"]},
    {"name": "clipped_4p", "kind": "NAND2", "inputs": ["flop:lane4_clipped", "flop:sum_clipped"]},
    {"name": "kept", "kind": "NOR2", "inputs": ["flop:saturated", "q:u_cfg_sync.status_clear"]},
    {"name": "set_low", "kind": "OA21", "inputs": ["gate:clipped_01", "gate:clipped_23", "signal:core_ok"]},
    {"name": "set_high", "kind": "OA21", "inputs": ["gate:clipped_4p", "gate:kept", "signal:core_ok"]},
    {"name": "sticky_n", "kind": "NOR2", "inputs": ["gate:set_low", "gate:set_high"]},
    {"name": "sticky", "kind": "INV", "inputs": ["gate:sticky_n"]},
    # status holding copy
    {"name": "holding_kept", "kind": "NOR2", "inputs": ["signal:status_load", "flop:holding_saturated"]},
    {"name": "holding_next", "kind": "AO21",
     "inputs": ["signal:status_load", "flopq:saturated", "gate:holding_kept"]},
    # status shown by the ring
    {"name": "shown_taken", "kind": "NOR2", "inputs": ["flop:holding_saturated", "signaln:ring_ok"]},
    {"name": "shown_kept", "kind": "NOR2", "inputs": ["signal:ring_load", "flop:shown_saturated"]},
    {"name": "shown_next", "kind": "AO21", "inputs": ["signal:ring_load", "gate:shown_taken", "gate:shown_kept"]},
    # read of STATUS bit 5
    {"name": "status_read", "kind": "NOR2", "inputs": ["signaln:answer_read", "signaln:status_address"]},
    {"name": "read_bit5", "kind": "AO21",
     "inputs": ["gate:status_read", "flopq:shown_saturated", "pin:u_ring.ring_out_data[5]$_DFF_P_/D"]},
]

REWIRES = [
    {"instance": "u_ring.ring_out_data[5]$_DFF_P_", "pin": "D", "source": "gate:read_bit5"},
]
