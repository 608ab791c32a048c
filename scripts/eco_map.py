#!/usr/bin/env python3
"""Map the new logic of a metal-only change onto spare cells.

usage: eco_map.py CONES BASE.v BASE.def PATCHED.v OUT_DIR LIBERTY...

CONES is a Python file with SIGNALS, GATES, FLOPS and REWIRES (see the
change's own file). Nets of the base netlist are found by function: the base
and the patched netlist are simulated with the same random register values,
and a signal takes a base net whose values equal its function on every
pattern where it matters. Every new register's next state and every rewired
pin's new function is then compared with the patched netlist on the same
patterns, so a wrong mapping stops here, before any routing.
"""

import gzip
import math
import random
import re
import runpy
import sys

PATTERNS = 1024
MASK = (1 << PATTERNS) - 1

KINDS = {
    "INV": ("INVx1", ["A"], "Y"),
    "BUF": ("BUFx2", ["A"], "Y"),
    "NAND2": ("NAND2x1", ["A", "B"], "Y"),
    "NOR2": ("NOR2x1", ["A", "B"], "Y"),
    "AO21": ("AO21x1", ["A1", "A2", "B"], "Y"),
    "OA21": ("OA21x2", ["A1", "A2", "B"], "Y"),
    "DELAY": ("HB3xp67", ["A"], "Y"),
}
KIND_FUNCTIONS = {
    "INV": lambda a: MASK ^ a,
    "BUF": lambda a: a,
    "NAND2": lambda a, b: MASK ^ (a & b),
    "NOR2": lambda a, b: MASK ^ (a | b),
    "AO21": lambda a1, a2, b: (a1 & a2) | b,
    "OA21": lambda a1, a2, b: (a1 | a2) & b,
    "DELAY": lambda a: a,
}
SPARE_FLOP = "SDFHx1"


def fail(message):
    print(f"eco-map: FAIL {message}")
    sys.exit(1)


# liberty functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell \((\w+)\) \{", text):
            start = match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"pin \((\w+)\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                direction = re.search(r"direction : (\w+)", pin.group(2))
                function = re.search(r'function : "([^"]*)"', pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[match.group(1)] = pins
    return cells


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()]|\d", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def expression():
        left = term()
        while peek() in ("+", "^"):
            operator = "|" if take() == "+" else "^"
            left = f"({left}{operator}{term()})"
        return left

    def term():
        left = factor()
        while peek() not in (None, ")", "+", "^"):
            if peek() == "*":
                take()
            left = f"({left}&{factor()})"
        return left

    def factor():
        token = take()
        if token == "!":
            return f"(M^{factor()})"
        if token == "(":
            inner = expression()
            take()
            return inner
        if token in ("0", "1"):
            return "M" if token == "1" else "0"
        return f"v[{token!r}]"

    return eval("lambda v, M: " + expression())


# netlist
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "inout", "endmodule"):
            continue
        if statement.startswith("assign"):
            fail(f"{path}: assign statements are not read: {statement[:60]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:60]}")
        cell, name, connections = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)", connections):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).strip()
        instances.append((cell, name.lstrip("\\").strip(), pins))
    return instances


def read_positions(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    positions = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
        if place:
            name = match.group(1).replace("\\", "")
            positions[name] = (int(place.group(1)) / units, int(place.group(2)) / units)
    return positions


class Design:
    def __init__(self, path, library):
        self.instances = read_netlist(path)
        self.by_name = {name: (cell, pins) for cell, name, pins in self.instances}
        self.driver = {}
        self.loads = {}
        self.gates = []
        self.registers = {}
        for cell, name, pins in self.instances:
            view = library.get(cell)
            if view is None:
                for net in pins.values():
                    self.loads.setdefault(net, []).append(name)
                continue
            for pin, net in pins.items():
                direction = view.get(pin, (None, None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append(name)
            outputs = [(pin, view[pin][1]) for pin in pins if view.get(pin, (None,))[0] == "output"]
            sequential = any(function is None or "IQ" in function or "VDD" in function
                             for _, function in outputs)
            if sequential:
                if "QN" in pins:
                    self.registers[name] = pins["QN"]
                continue
            inputs = [pin for pin, (direction, _) in view.items() if direction == "input"]
            for pin, function in outputs:
                self.gates.append((name, pins[pin], compile_function(function),
                                   {input_pin: pins.get(input_pin) for input_pin in inputs}))
        self.order = self.topological()

    def topological(self):
        index = {gate[1]: number for number, gate in enumerate(self.gates)}
        state = {}
        order = []
        for start in range(len(self.gates)):
            stack = [(start, False)]
            while stack:
                node, done = stack.pop()
                if done:
                    if state.get(node) != 2:
                        state[node] = 2
                        order.append(node)
                    continue
                if state.get(node):
                    continue
                state[node] = 1
                stack.append((node, True))
                for net in self.gates[node][3].values():
                    source = index.get(net)
                    if source is not None and not state.get(source):
                        stack.append((source, False))
        return order

    def simulate(self, sources):
        values = dict(sources)
        for node in self.order:
            _, output, function, inputs = self.gates[node]
            values[output] = function({pin: values.get(net, 0) for pin, net in inputs.items()}, MASK)
        return values


def register_key(name):
    return re.sub(r"\$_\w+_$", "", name)


class Reader:
    """Register and port values of the base, one integer per pattern."""

    def __init__(self, values, ports):
        self.values = values
        self.ports = ports

    def port(self, name):
        if name not in self.ports:
            fail(f"no input port {name}")
        return [(self.ports[name] >> pattern) & 1 for pattern in range(PATTERNS)]

    def bit(self, name):
        if name not in self.values:
            fail(f"no register {name} in the base netlist")
        value = self.values[name]
        return [(value >> pattern) & 1 for pattern in range(PATTERNS)]

    def word(self, name, width):
        bits = [self.bit(f"{name}[{index}]") for index in range(width)]
        return [sum(bits[index][pattern] << index for index in range(width)) for pattern in range(PATTERNS)]


def pack(bits):
    return sum(bit << pattern for pattern, bit in enumerate(bits) if bit)


def main():
    if len(sys.argv) < 7:
        fail(__doc__.strip().splitlines()[2])
    cones_path, base_path, def_path, patched_path, out_dir = sys.argv[1:6]
    library = read_liberty(sys.argv[6:])
    cones = runpy.run_path(cones_path)
    base = Design(base_path, library)
    patched = Design(patched_path, library)
    positions = read_positions(def_path)
    random.seed(1)

    # the same random register values in both netlists, by RTL name
    register_values = {}
    for name, (value, probability) in cones.get("BIAS", {}).items():
        bits = [value if random.random() < probability else 1 - value for _ in range(PATTERNS)]
        register_values[name] = pack(bits)
    base_sources = {}
    patched_sources = {}
    for design, sources in ((base, base_sources), (patched, patched_sources)):
        for name, net in design.registers.items():
            key = register_key(name)
            if key not in register_values:
                register_values[key] = random.getrandbits(PATTERNS)
            sources[net] = MASK ^ register_values[key]
    free_values = {}
    for design, sources in ((base, base_sources), (patched, patched_sources)):
        for cell, name, pins in design.instances:
            for net in pins.values():
                if net not in sources and net not in design.driver:
                    if net not in free_values:
                        free_values[net] = random.getrandbits(PATTERNS)
                    sources[net] = free_values[net]
    base_values = base.simulate(base_sources)
    patched_values = patched.simulate(patched_sources)
    reader = Reader(register_values, free_values)
    by_value = {}
    for net, value in base_values.items():
        by_value.setdefault(value, []).append(net)

    # signals of the base, found by function
    report = []
    resolved = {}
    nearest_nets = {}
    for name, spec in cones["SIGNALS"].items():
        target = pack(spec["function"](reader))
        care = pack(spec["care"](reader)) if "care" in spec else MASK
        if care == 0 or (target & care) in (0, care):
            fail(f"signal {name}: the random patterns do not exercise it")
        found = None
        for net, value in base_values.items():
            if net in base.driver and ((value ^ target) & care) == 0:
                found = (net, False)
                break
        if found is None:
            for net, value in base_values.items():
                if net in base.driver and (((MASK ^ value) ^ target) & care) == 0:
                    found = (net, True)
                    break
        if found is None:
            fail(f"signal {name}: no net of the base computes it")
        resolved[name] = found
        report.append(f"signal {name}: {'inverse of ' if found[1] else ''}{found[0]}, "
                      f"driven by {base.driver[found[0]][0]}")
        # A signal that a buffer tree spreads over the die, such as a reset,
        # is taken at each gate from the tree's net nearest to the gate.
        if spec.get("nearest") and not found[1]:
            nearest_nets[name] = [net for net, value in base_values.items()
                                  if net in base.driver and ((value ^ target) & care) == 0
                                  and positions.get(base.driver[net][0])]
            report.append(f"signal {name}: {len(nearest_nets[name])} placed nets compute it, "
                          f"each gate takes the nearest")

    # spares by kind, with places and clocks
    spares = {}
    for cell, name, pins in base.instances:
        if not name.startswith("spare_"):
            continue
        if name not in positions:
            fail(f"spare {name} has no place in {def_path}")
        spares.setdefault(cell.split("_ASAP7")[0], []).append(name)
    used = set()

    def clock_of(net):
        for _ in range(64):
            if net not in base.driver:
                return net
            name, _ = base.driver[net]
            cell, pins = base.by_name[name]
            inputs = [pin for pin in pins if library[cell].get(pin, (None,))[0] == "input"]
            if len(inputs) != 1:
                return None
            net = pins[inputs[0]]
        return None

    def nearest(master, anchor, clock=None):
        best = None
        for name in spares.get(master, []):
            if name in used:
                continue
            if clock is not None and clock_of(base.by_name[name][1]["CLK"]) != clock:
                continue
            x, y = positions[name]
            distance = math.hypot(x - anchor[0], y - anchor[1])
            if best is None or distance < best[0]:
                best = (distance, name)
        if best is None:
            fail(f"no free spare {master}{' on ' + clock if clock else ''}")
        used.add(best[1])
        return best[1]

    # new logic: every gate output and flop gets a net of its own
    edits = []
    nets = {}
    values = {}
    places = {}
    inverters = {}

    def new_net(name):
        nets[name] = f"eco_{name}"
        return nets[name]

    def invert(net, value, place, name):
        """A net of the inverse value: an existing one of the base, or a spare inverter."""
        if net in inverters:
            return inverters[net]
        for candidate in by_value.get(MASK ^ value, []):
            if candidate in base.driver:
                inverters[net] = (candidate, MASK ^ value, positions.get(base.driver[candidate][0]))
                return inverters[net]
        spare = nearest("INVx1", place or (0, 0))
        out = new_net(name)
        edits.append(("INV", spare, {"A": net}, "Y", out))
        values[name] = MASK ^ value
        places[name] = positions[spare]
        inverters[net] = (out, MASK ^ value, positions[spare])
        report.append(f"inverter {spare} for {net}")
        return inverters[net]

    def register_net(name):
        matches = [register for register in base.registers if register_key(register) == name]
        if len(matches) != 1:
            fail(f"register {name}: {len(matches)} matches in the base")
        net = base.registers[matches[0]]
        return net, base_values[net], positions.get(matches[0])

    def source_of(text, near=None):
        """The net, its values and the place of its driver, for a source of the cone file."""
        kind, _, name = text.partition(":")
        if kind == "signal" and near is not None and name in nearest_nets:
            net = min(nearest_nets[name], key=lambda candidate: math.hypot(
                positions[base.driver[candidate][0]][0] - near[0], positions[base.driver[candidate][0]][1] - near[1]))
            return net, base_values[net], positions[base.driver[net][0]]
        if kind in ("signal", "signaln"):
            net, inverted = resolved[name]
            value = base_values[net]
            place = positions.get(base.driver[net][0])
            if inverted == (kind == "signal"):
                return invert(net, value, place, f"{name}_{'n' if kind == 'signaln' else 'true'}")
            return net, value, place
        if kind == "qn":
            return register_net(name)
        if kind == "q":
            net, value, place = register_net(name)
            return invert(net, value, place, f"{name.replace('.', '_')}_q")
        if kind in ("gate", "flop"):
            return nets[name], values[name], places[name]
        if kind == "flopq":
            return invert(nets[name], values[name], places[name], f"{name}_q")
        if kind == "pin":
            instance, pin = name.rsplit("/", 1)
            if instance not in base.by_name or pin not in base.by_name[instance][1]:
                fail(f"no pin {name} in the base")
            net = base.by_name[instance][1][pin]
            return net, base_values[net], positions.get(instance)
        fail(f"unknown source {text}")

    # flops first, near the logic that they sample
    for flop in cones["FLOPS"]:
        value = register_values.get(flop["register"])
        if value is None or not any(register_key(r) == flop["register"] for r in patched.registers):
            fail(f"new register {flop['register']} is not in the patched netlist")
        _, _, anchor = source_of(flop["near"])
        if anchor is None:
            fail(f"flop {flop['name']}: {flop['near']} has no place")
        if "spare" in flop:
            spare = flop["spare"]
            if spare in used or spare not in spares.get(SPARE_FLOP, []) \
                    or clock_of(base.by_name[spare][1]["CLK"]) != flop["clock"]:
                fail(f"flop {flop['name']}: {spare} is not a free spare flop on {flop['clock']}")
            used.add(spare)
        else:
            spare = nearest(SPARE_FLOP, anchor, flop["clock"])
        values[flop["name"]] = MASK ^ value
        places[flop["name"]] = positions[spare]
        # the flop keeps its output net, which also carries its scan chain
        nets[flop["name"]] = base.by_name[spare][1]["QN"]
        flop["spare"] = spare
        report.append(f"flop {flop['name']} ({flop['register']}, {flop['clock']}): {spare} at "
                      f"{positions[spare][0]:.1f} {positions[spare][1]:.1f}, "
                      f"{math.hypot(anchor[0] - positions[spare][0], anchor[1] - positions[spare][1]):.1f} um "
                      f"from {flop['near']}")

    loads = {}
    for flop in cones["FLOPS"]:
        loads.setdefault(flop["d"], []).append(places[flop["name"]])
    for rewire in cones["REWIRES"]:
        loads.setdefault(rewire["source"], []).append(positions.get(rewire["instance"]))

    for gate in cones["GATES"]:
        kind = gate["kind"]
        master, pins, output = KINDS[kind]
        if len(gate["inputs"]) != len(pins):
            fail(f"gate {gate['name']}: {kind} takes {len(pins)} inputs")
        inputs = {}
        input_values = []
        points = []
        local = []
        for pin, source in zip(pins, gate["inputs"]):
            kind_of_source, _, name_of_source = source.partition(":")
            if kind_of_source == "signal" and name_of_source in nearest_nets:
                local.append((pin, source))
                inputs[pin] = None
                input_values.append(None)
                continue
            net, value, place = source_of(source)
            inputs[pin] = net
            input_values.append(value)
            if place:
                points.append(place)
        # a repeater sits by its driver, so that the driven net keeps its slew
        if not gate.get("by_driver"):
            points += [place for place in loads.get(f"gate:{gate['name']}", []) if place]
        if not points:
            fail(f"gate {gate['name']}: no placed input or load to put it near")
        anchor = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        # a gate on a late path can be held by the end of that path instead
        if "near" in gate:
            _, _, anchor = source_of(gate["near"])
            if anchor is None:
                fail(f"gate {gate['name']}: {gate['near']} has no place")
        for pin, source in local:
            net, value, place = source_of(source, anchor)
            inputs[pin] = net
            input_values[pins.index(pin)] = value
            points.append(place)
        spare = nearest(master, anchor)
        out = new_net(gate["name"])
        edits.append((kind, spare, inputs, output, out))
        values[gate["name"]] = KIND_FUNCTIONS[kind](*input_values)
        places[gate["name"]] = positions[spare]
        farthest = max(math.hypot(p[0] - positions[spare][0], p[1] - positions[spare][1]) for p in points)
        report.append(f"gate {gate['name']}: {kind} on {spare} at {positions[spare][0]:.1f} "
                      f"{positions[spare][1]:.1f}, farthest input or load {farthest:.1f} um")

    # next states against the patched netlist
    for flop in cones["FLOPS"]:
        net, value, _ = source_of(flop["d"])
        edits.append(("FLOP", flop["spare"], {"D": net}, None, None))
        patched_register = [name for name in patched.registers if register_key(name) == flop["register"]][0]
        patched_d = patched.by_name[patched_register][1]["D"]
        if patched_values[patched_d] != value:
            fail(f"flop {flop['name']}: next state differs from {flop['register']} of the patched netlist")
        report.append(f"check {flop['register']}: next state equal on {PATTERNS} patterns")

    for rewire in cones["REWIRES"]:
        net, value, _ = source_of(rewire["source"])
        edits.append(("REWIRE", rewire["instance"], {rewire["pin"]: net}, None, None))
        if rewire["instance"] not in patched.by_name:
            fail(f"no instance {rewire['instance']} in the patched netlist")
        patched_net = patched.by_name[rewire["instance"]][1][rewire["pin"]]
        if patched_values[patched_net] != value:
            fail(f"rewire {rewire['instance']}/{rewire['pin']}: function differs from the patched netlist")
        report.append(f"check {rewire['instance']}/{rewire['pin']}: equal on {PATTERNS} patterns")

    # the stage's edit list
    with open(f"{out_dir}/edits.tcl", "w") as handle:
        handle.write("# written by scripts/eco_map.py from the change's cone file; do not edit\n")
        for kind, instance, inputs, output, out in edits:
            if out:
                handle.write(f"eco::net {{{out}}}\n")
        for kind, instance, inputs, output, out in edits:
            for pin, net in inputs.items():
                handle.write(f"eco::connect {{{instance}}} {pin} {{{net}}}\n")
            if out:
                handle.write(f"eco::connect {{{instance}}} {output} {{{out}}}\n")
    with open(f"{out_dir}/map.txt", "w") as handle:
        handle.write("\n".join(report) + "\n")
    gates = sum(1 for edit in edits if edit[0] not in ("FLOP", "REWIRE"))
    flops = sum(1 for edit in edits if edit[0] == "FLOP")
    print(f"eco-map: {len(resolved)} signals found, {gates} gates and {flops} flops on spares, "
          f"{len(cones['REWIRES'])} pins rewired, every new register equal to the patched netlist "
          f"on {PATTERNS} patterns")


if __name__ == "__main__":
    main()
