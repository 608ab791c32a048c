#!/usr/bin/env python3
# usage: capture_inputs.py [--fault CHAIN:POSITION] LIST TESTBENCH NETLIST CHAINS REFERENCE [SPARE_MAP]
# REFERENCE is the level's synthesized netlist, whose flops carry the routed
# netlist's names. SPARE_MAP is the metal-only change's map.txt, which names
# the spare flops that hold new registers.
import argparse
import csv
import glob
import os
import re
import sys

from sim_inputs import MODELS

CHAINS = 9
LONGEST = 2048
REFERENCE_MODULE = "albion_ade_reference"
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[^\s\w]")


def fail(message):
    sys.exit(f"capture: FAIL {message}")


# pin directions of the cell and SRAM models
def read_models(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", text, re.M | re.S):
            name, header, body = match.groups()
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
                for pin in re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]|\breg\b|\bwire\b", "", declaration.group(2))):
                    pins[pin] = declaration.group(1)
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:reg|wire)?\s*(?:\[[^\]]*\])?\s*(\w+)",
                                           header or ""):
                pins[declaration.group(2)] = declaration.group(1)
            cells[name] = pins
    return cells


def model_name(cell):
    return re.sub(r"_ASAP7_75t_(?:L|SL)$", "_ASAP7_75t_R", cell)


# netlist
def connection_nets(tokens):
    nets = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        if index + 3 < len(tokens) and tokens[index + 1] == "[":
            nets.append(token.lstrip("\\") + f"[{tokens[index + 2]}]")
            index += 4
            continue
        nets.append(token if "'" in token else token.lstrip("\\"))
        index += 1
    return nets


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"^\s*module\s+\w+\s*\(.*?\)\s*;", text, re.M | re.S)
    if not header:
        fail(f"{path} has no module")
    instances = {}
    for statement in text[header.end():].split(";"):
        tokens = TOKEN.findall(statement)
        if len(tokens) < 3 or tokens[0] in ("input", "output", "inout", "wire", "endmodule"):
            continue
        if tokens[0] == "assign":
            fail(f"{path}: assign statements are not read")
        cell, name = tokens[0], tokens[1].lstrip("\\")
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == "." and index + 2 < len(tokens) and tokens[index + 2] == "(":
                pin = tokens[index + 1]
                depth, end = 1, index + 3
                while depth:
                    depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                    end += 1
                pins[pin] = connection_nets(tokens[index + 3:end - 1])
                index = end
            else:
                index += 1
        instances[name] = (model_name(cell), pins)
    return instances, text


class Design:
    def __init__(self, path, models, macros):
        self.instances, self.text = read_netlist(path)
        self.driver = {}
        self.flops = {}
        for name, (cell, pins) in self.instances.items():
            view = models.get(cell)
            if view is None:
                fail(f"{path}: no model of {cell} ({name})")
            for pin, nets in pins.items():
                if view.get(pin) == "output":
                    for net in nets:
                        self.driver[net] = name
            if cell in macros:
                continue
            if "CLK" in view and "QN" in view and not cell.startswith("DFFASR"):
                self.flops[name] = pins
        self.macros = macros
        self.models = models
        self.memory = {}

    # A net depends on SRAM read data if its combinational cone, clock
    # gates included, reaches a macro output.
    def reads_memory(self, start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.memory:
                stack.pop()
                continue
            name = self.driver.get(net)
            if name is None:
                self.memory[net] = False
                stack.pop()
                continue
            cell, pins = self.instances[name]
            if cell in self.macros:
                self.memory[net] = True
                stack.pop()
                continue
            if name in self.flops or cell.startswith("DFF"):
                self.memory[net] = False
                stack.pop()
                continue
            view = self.models[cell]
            inputs = [n for pin, nets in pins.items() if view.get(pin) == "input" for n in nets if "'" not in n]
            pending = [n for n in inputs if n not in self.memory]
            if pending:
                stack.extend(pending)
                continue
            self.memory[net] = any(self.memory[n] for n in inputs)
            stack.pop()
        return self.memory[start]

    def flop_reads_memory(self, name):
        pins = self.flops[name]
        return any(self.reads_memory(pins[pin][0]) for pin in ("D", "CLK"))

    def tie_value(self, net):
        name = self.driver.get(net)
        if name is None:
            return None
        cell = self.instances[name][0]
        if cell.startswith("TIELO"):
            return 0
        if cell.startswith("TIEHI"):
            return 1
        return None


def read_chains(path, design):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or not {"chain", "position", "instance", "clock"} <= set(rows[0]):
        fail(f"{path} has no chain, position, instance and clock columns")
    chains = {}
    for row in rows:
        chains.setdefault(int(row["chain"]), []).append((int(row["position"]), row["instance"], row["clock"]))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    clocks = {}
    for chain, flops in chains.items():
        flops.sort()
        if [position for position, _, _ in flops] != list(range(len(flops))):
            fail(f"chain {chain} has gaps in its positions")
        if len(flops) > LONGEST:
            fail(f"chain {chain} has {len(flops)} flops, more than the testbench's {LONGEST}")
        if len({clock for _, _, clock in flops}) != 1:
            fail(f"chain {chain} mixes clocks")
        clocks[chain] = flops[0][2]
        chains[chain] = [instance for _, instance, _ in flops]
    listed = sum(len(flops) for flops in chains.values())
    scan_flops = sum(1 for cell, _ in design.instances.values() if cell.startswith("SDF"))
    if listed != scan_flops or any(name not in design.flops for flops in chains.values() for name in flops):
        fail(f"{path} lists {listed} flops, the netlist has {scan_flops} scan flops")
    return chains, clocks


def read_spare_map(path):
    registers = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"flop \S+ \((\S+), \w+\): (\S+) at", line)
            if match:
                registers[match.group(2)] = match.group(1)
    if not registers:
        fail(f"{path} names no spare flop")
    return registers


def netlist_copy(design, target, module=None, moved=None):
    text = design.text
    if moved:
        instance, old, new = moved
        start = re.search(r"^\s*\w+\s+" + re.escape(instance_text(instance)) + r"\s*\(", text, re.M).start()
        end = text.index(";", start)
        statement, count = re.subn(r"\.D\(\s*" + re.escape(net_text(old)) + r"\s*\)", f".D({net_text(new)})",
                                   text[start:end], count=1)
        if count != 1:
            fail(f"the D input of {instance} was not found")
        text = text[:start] + statement + text[end:]
    text = re.sub(r"\b(\w+)_ASAP7_75t_(?:L|SL)\b", r"\1_ASAP7_75t_R", text)
    if module:
        text = re.sub(r"^(\s*module\s+)albion_ade\b", r"\g<1>" + module, text, count=1, flags=re.M)
    with open(target, "w") as handle:
        handle.write(text)


def instance_text(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name


def net_text(net):
    if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net):
        return net
    return "\\" + net + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", help="CHAIN:POSITION, a flop whose D input moves to its neighbour's D net")
    parser.add_argument("listing")
    parser.add_argument("testbench")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("reference")
    parser.add_argument("spare_map", nargs="?")
    options = parser.parse_args()
    directory = os.path.dirname(os.path.abspath(options.listing))
    os.makedirs(directory, exist_ok=True)

    macro_files = sorted(glob.glob("tb/macros/*.v"))
    cell_files = sorted(glob.glob(os.path.join(MODELS, "asap7sc7p5t_*.v"))) + [os.path.join(MODELS, "empty.v")]
    if not macro_files or len(cell_files) < 2:
        fail(f"cell models in {MODELS} or SRAM models in tb/macros missing")
    macros = set(read_models(macro_files))
    models = read_models(cell_files + macro_files)

    routed = Design(options.netlist, models, macros)
    reference = Design(options.reference, models, macros)
    chains, clocks = read_chains(options.chains, routed)
    spares = read_spare_map(options.spare_map) if options.spare_map else {}
    by_register = {re.sub(r"\$.*$", "", name): name for name in reference.flops}

    # Each chain place is compared with its reference flop, masked, or a spare
    # flop with a tied input, whose next state is known. A register that the
    # reference's own synthesis removed is only held to a known value.
    places = {}
    unmatched = []
    disagreeing = []
    for chain, flops in chains.items():
        for position, name in enumerate(flops):
            if name in spares:
                target = by_register.get(spares[name])
                if target is None:
                    fail(f"spare flop {name} holds {spares[name]}, which the reference does not have")
            elif name in reference.flops:
                target = name
            elif not name.startswith("spare_"):
                places[chain, position] = ("unreferenced", name, None)
                continue
            else:
                tie = routed.tie_value(routed.flops[name]["D"][0])
                if tie is None:
                    unmatched.append(name)
                    continue
                places[chain, position] = ("predicted", name, 1 - tie)
                continue
            masked = routed.flop_reads_memory(name)
            if masked != reference.flop_reads_memory(target):
                disagreeing.append(name)
            places[chain, position] = ("masked" if masked else "compared", name, target)
    if unmatched:
        fail(f"{len(unmatched)} spare flops have neither a reference flop nor a tied input, first {unmatched[0]}")
    if disagreeing:
        fail(f"{len(disagreeing)} flops read SRAM data in one netlist and not in the other, first {disagreeing[0]}")
    covered = {entry[2] for entry in places.values() if entry[0] in ("compared", "masked")}
    missing = sorted(set(reference.flops) - covered)
    if missing:
        fail(f"{len(missing)} reference flops have no chain place, first {missing[0]}")

    counts = {kind: sum(1 for entry in places.values() if entry[0] == kind)
              for kind in ("compared", "masked", "predicted", "unreferenced")}
    print(f"capture: {len(places)} scan flops, {counts['compared']} compared with the reference, "
          f"{counts['masked']} masked as reading SRAM data, {counts['predicted']} spare flops predicted")
    for (chain, position), (kind, name, _) in sorted(places.items()):
        if kind == "unreferenced":
            print(f"capture: {name} (chain {chain} position {position}) has no reference register, "
                  f"only held to a known value")

    moved = None
    if options.fault:
        chain, position = (int(field) for field in options.fault.split(":"))
        name = chains[chain][position]
        old = routed.flops[name]["D"][0]
        neighbours = [other for other in chains[chain][position + 1:] + chains[chain][:position][::-1]
                      if routed.flops[other]["D"][0] != old and routed.tie_value(routed.flops[other]["D"][0]) is None]
        if not neighbours:
            fail(f"chain {chain} has no other D net for {name}")
        neighbour = neighbours[0]
        new = routed.flops[neighbour]["D"][0]
        moved = (name, old, new)
        print(f"capture: fault, the D input of {name} moved from {old} to {new}, the D net of {neighbour}")

    # netlists, with the reference under its own module name
    netlist = os.path.join(directory, "routed.v")
    netlist_copy(routed, netlist, moved=moved)
    reference_copy = os.path.join(directory, "reference.v")
    netlist_copy(reference, reference_copy, module=REFERENCE_MODULE)

    # reference access and chain places
    lines = ["task automatic reference_force();"]
    accessed = [(chain, position, entry[2]) for (chain, position), entry in sorted(places.items())
                if entry[0] in ("compared", "masked")]
    lines += [f"  force reference.{instance_text(target)} .QN = loaded[{chain}][{position}];"
              for chain, position, target in accessed]
    lines += ["endtask", "", "task automatic reference_release();"]
    lines += [f"  release reference.{instance_text(target)} .QN;" for _, _, target in accessed]
    lines += ["endtask", "", "task automatic reference_sample_clocks();"]
    lines += [f"  clocked[{chain}][{position}] = reference.{instance_text(target)} .CLK;"
              for chain, position, target in accessed]
    lines += ["endtask", "", "task automatic reference_read();"]
    lines += [f"  next_state[{chain}][{position}] = reference.{instance_text(target)} .QN;"
              for chain, position, target in accessed]
    lines += ["endtask", "", "task automatic read_places();"]
    for (chain, position), (kind, name, value) in sorted(places.items()):
        lines.append(f"  names[{chain}][{position}] = \"{name}\";")
        if kind == "masked":
            lines.append(f"  kinds[{chain}][{position}] = MASKED;")
        elif kind == "predicted":
            lines.append(f"  kinds[{chain}][{position}] = PREDICTED;")
            lines.append(f"  spare_next[{chain}][{position}] = 1'b{value};")
        elif kind == "unreferenced":
            lines.append(f"  kinds[{chain}][{position}] = UNREFERENCED;")
    lines += ["endtask", ""]
    with open(os.path.join(directory, "reference.svh"), "w") as handle:
        handle.write("\n".join(lines))

    with open(os.path.join(directory, "places.tsv"), "w") as handle:
        handle.write("chain\tposition\tinstance\tkind\treference\n")
        for (chain, position), (kind, name, target) in sorted(places.items()):
            handle.write(f"{chain}\t{position}\t{name}\t{kind}\t{target if kind in ('compared', 'masked') else ''}\n")

    words = [netlist, reference_copy] + macro_files + cell_files + [f"+incdir+{directory}", options.testbench]
    for chain in range(CHAINS):
        words += [f"+length_{chain}={len(chains[chain])}", f"+ring_{chain}={int(clocks[chain] == 'ring_clk')}"]
    with open(options.listing, "w") as handle:
        handle.write("\n".join(words) + "\n")


if __name__ == "__main__":
    main()
