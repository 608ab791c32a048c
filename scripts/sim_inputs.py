#!/usr/bin/env python3
# usage: sim_inputs.py LIST TESTBENCH [NETLIST [CHAINS]]
# The RTL comes from DESIGN_JSON, by default design.json.
import csv
import glob
import json
import os
import re
import sys

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
MODELS = os.path.join(PLATFORM, "verilog", "stdcell")


def netlist_copy(netlist, directory):
    # The kit models only the RVT cells. The other flavors have the same
    # functions, so their instances are pointed at the RVT models.
    copy = os.path.join(directory, os.path.basename(netlist))
    with open(netlist) as source, open(copy, "w") as target:
        for line in source:
            target.write(re.sub(r"\b(\w+)_ASAP7_75t_(?:L|SL)\b", r"\1_ASAP7_75t_R", line))
    return copy


def chain_plusargs(chains, netlist):
    with open(chains, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "chain" not in rows[0] or "instance" not in rows[0]:
        sys.exit(f"sim_inputs: {chains} has no chain and instance columns")
    lengths = {}
    for row in rows:
        lengths[int(row["chain"])] = lengths.get(int(row["chain"]), 0) + 1
    with open(netlist) as handle:
        scan_flops = len(re.findall(r"^\s*SDF\w+\s", handle.read(), re.MULTILINE))
    total = sum(lengths.values())
    if sorted(lengths) != list(range(9)) or total != scan_flops:
        sys.exit(f"sim_inputs: {chains} lists chains {sorted(lengths)} with {total} flops,"
                 f" the netlist has {scan_flops} scan flops in chains 0 to 8")
    # Every scan flop drives the chain from its inverting output.
    words = []
    for chain, length in sorted(lengths.items()):
        words += [f"+length_{chain}={length}", f"+inverted_{chain}={length % 2}"]
    print(f"sim_inputs: {total} scan flops, chain lengths {' '.join(str(lengths[c]) for c in sorted(lengths))}")
    return words


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: sim_inputs.py LIST TESTBENCH [NETLIST [CHAINS]]")
    listing, testbench = sys.argv[1:3]
    netlist = sys.argv[3] if len(sys.argv) > 3 else None
    chains = sys.argv[4] if len(sys.argv) > 4 else None
    directory = os.path.dirname(os.path.abspath(listing))
    os.makedirs(directory, exist_ok=True)

    macros = sorted(glob.glob("tb/macros/*.v"))
    if netlist:
        sources = [netlist_copy(netlist, directory)]
        models = sorted(glob.glob(os.path.join(MODELS, "asap7sc7p5t_*.v")))
        models.append(os.path.join(MODELS, "empty.v"))
    else:
        with open(os.environ.get("DESIGN_JSON", "design.json")) as handle:
            design = json.load(handle)
        sources = [f"+define+{name}" for name in design.get("defines") or []] + design["files"]
        models = glob.glob(os.path.join(MODELS, "asap7sc7p5t_SEQ_*.v"))
    if not models or not macros:
        sys.exit(f"sim_inputs: cell models in {MODELS} or SRAM models in tb/macros missing")

    words = sources + macros + models + [testbench]
    if chains:
        words += chain_plusargs(chains, netlist)
    with open(listing, "w") as handle:
        handle.write("\n".join(words) + "\n")


if __name__ == "__main__":
    main()
