#!/usr/bin/env python3
# usage: netlist_figures.py NETLIST
import collections
import glob
import os
import re
import sys

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
SHIFT_LIMIT = 500
HOLD_LIMIT = 2000
# The cell area ceiling is the 1.12 GHz grade's. A level with no ceiling (an
# empty FIGURES_AREA_LIMIT_UM2) has its area reported only.
AREA_LIMIT = os.environ.get("FIGURES_AREA_LIMIT_UM2", "7600")
SPARE = re.compile(r"spare_(\d+)_[a-z0-9]+_\d+$")
BLOCKS = set()
TREE_PORTS = ("scan_en", "test_mode")
TREE_CELL = re.compile(r"(BUF|INV|CKINV|HB)")
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[(){}\[\]:;,.])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            excerpt = text[position:position + 20].split("\n")[0]
            raise NetlistError(f"line {line}: cannot read '{excerpt}'")
        position = match.end()
        if match.lastgroup != "space":
            yield match.lastgroup, match.group()


def lef_views(platform):
    # pin directions and areas of every cell and macro in the platform's LEFs
    pins = collections.defaultdict(dict)
    areas = {}
    paths = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    if not paths:
        raise NetlistError(f"no LEF files in {platform}/lef")
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "SIZE" and macro and pin is None:
                    areas[macro] = float(words[1]) * float(words[3])
                elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                    BLOCKS.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro].setdefault(pin, words[1])
                elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                    pins[macro][pin] = "SUPPLY"
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return pins, areas


class Netlist:
    def __init__(self, text, pins):
        self.stream = list(tokens(text))
        self.index = 0
        self.pins = pins
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.connections = {}
        self.parse()

    def peek(self):
        if self.index >= len(self.stream):
            raise NetlistError("unexpected end of netlist")
        return self.stream[self.index][1]

    def take(self, expected=None):
        kind, value = self.stream[self.index] if self.index < len(self.stream) else (None, None)
        if value is None or (expected is not None and value != expected):
            raise NetlistError(f"expected '{expected}', found '{value}' at token {self.index}")
        self.index += 1
        return kind, value

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"expected a name, found '{value}'")
        return value

    def number(self):
        kind, value = self.take()
        if kind != "number":
            raise NetlistError(f"expected a number, found '{value}'")
        return int(value)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        # a list of bits, most significant first, with None for a constant bit
        if self.peek() == "{":
            self.take("{")
            result = self.expression()
            while self.peek() == ",":
                self.take(",")
                result += self.expression()
            self.take("}")
            return result
        kind, value = self.stream[self.index]
        if kind == "constant":
            self.take()
            width = int(value.split("'")[0] or 1)
            return [None] * width
        name = self.identifier()
        if self.peek() != "[":
            return self.bits(name)
        self.take("[")
        high = self.number()
        if self.peek() == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    def parse(self):
        self.take("module")
        self.identifier()
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word in ("assign", "module", "parameter", "reg", "always", "initial"):
                raise NetlistError(f"'{word}' in a flat netlist is not read")
            else:
                self.instance()
        if self.index != len(self.stream):
            raise NetlistError("text after endmodule")

    def declaration(self):
        _, kind = self.take()
        width = self.range()
        names = [self.identifier()]
        while self.peek() == ",":
            self.take(",")
            names.append(self.identifier())
        self.take(";")
        for name in names:
            if width:
                self.widths[name] = width
            if kind == "inout":
                raise NetlistError(f"inout port {name} is not read")
            if kind in ("input", "output"):
                for bit in self.bits(name):
                    self.ports[bit] = kind
                    if kind == "input":
                        self.connect_driver(bit, (None, bit))
                    else:
                        self.loads[bit].append((None, bit))

    def connect_driver(self, net, pin):
        if net in self.driver:
            raise NetlistError(f"net {net} has two drivers, {self.driver[net]} and {pin}")
        self.driver[net] = pin

    def instance(self):
        master = self.identifier()
        name = self.identifier()
        if master not in self.pins:
            raise NetlistError(f"cell {master} of {name} is in no LEF")
        if name in self.cells:
            raise NetlistError(f"instance {name} appears twice")
        self.cells[name] = master
        connections = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
            direction = self.pins[master].get(pin)
            if direction is None:
                raise NetlistError(f"{name}: {master} has no pin {pin}")
            if direction == "SUPPLY":
                continue
            if direction not in ("INPUT", "OUTPUT"):
                raise NetlistError(f"{name}: pin {pin} of {master} is {direction}")
            for position, net in enumerate(bits):
                label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                if net is None:
                    continue
                connections[label] = net
                if direction == "OUTPUT":
                    self.connect_driver(net, (name, label))
                else:
                    self.loads[net].append((name, label))
        self.take(")")
        self.take(";")
        self.connections[name] = connections

    def pin_net(self, name, pin):
        net = self.connections[name].get(pin)
        if net is None:
            raise NetlistError(f"{name} ({self.cells[name]}) has no net on pin {pin}")
        return net


# The spares' delay cells are no hold buffers, and their names keep them out.
def is_hold(netlist, name):
    return name in netlist.cells and name.startswith("hold")


def is_port_buffer(netlist, name):
    return name in netlist.cells and name.endswith("_buffer") and netlist.cells[name].startswith("BUF")


def source(netlist, hold):
    net = netlist.pin_net(hold, "A")
    seen = set()
    while True:
        if net not in netlist.driver:
            raise NetlistError(f"net {net} before {hold} has no driver")
        name, pin = netlist.driver[net]
        if name is None or not (is_hold(netlist, name) or is_port_buffer(netlist, name)):
            return name, pin
        if name in seen:
            raise NetlistError(f"{hold} lies on a loop of buffers")
        seen.add(name)
        net = netlist.pin_net(name, "A")


def sinks(netlist, hold):
    found = []
    pending = [netlist.pin_net(hold, "Y")]
    seen = {hold}
    while pending:
        for name, pin in netlist.loads.get(pending.pop(), []):
            if is_hold(netlist, name):
                if name in seen:
                    raise NetlistError(f"{hold} lies on a loop of hold buffers")
                seen.add(name)
                pending.append(netlist.pin_net(name, "Y"))
            else:
                found.append((name, pin))
    return found


# Hold buffers are the instances named hold* that the hold repair inserts.
# Each is traced back through other hold buffers and through the port buffers
# of the scan stitch (*_buffer) to the pin or input port that drives it, and
# forward through hold buffers to the pins that it loads. Its class is then
#   shift_qn_si    driven by a flop's QN, and every load is a scan input (SI)
#   shift_shared   any other with an SI among its loads: SI nets that also feed
#                  logic, SI paths behind a buffer or inverter of the resizer
#                  (rebuffer*), and the paths from the scan_in ports
#   functional     no SI load, driven by a cell
#   input_port     no SI load, driven by an input port
# The first two are the hold buffers on shift paths.
def hold_class(netlist, hold):
    driver, driver_pin = source(netlist, hold)
    loads = sinks(netlist, hold)
    if not loads:
        raise NetlistError(f"{hold} loads nothing")
    scan = [pin == "SI" for _, pin in loads]
    if any(scan):
        return "shift_qn_si" if all(scan) and driver_pin == "QN" else "shift_shared"
    return "input_port" if driver is None else "functional"


# A tree holds the buffers and inverters reached from its port. Its pins are the
# other pins they reach, and its depth the most of them between the port and a pin.
def tree(netlist, port):
    if netlist.ports.get(port) != "input":
        raise NetlistError(f"no input port {port}")
    cells = pins = depth = 0
    pending = [(port, 0)]
    while pending:
        net, level = pending.pop()
        for name, pin in netlist.loads.get(net, []):
            if name is not None and TREE_CELL.match(netlist.cells[name]):
                cells += 1
                pending.append((netlist.pin_net(name, "Y"), level + 1))
            else:
                pins += 1
                depth = max(depth, level)
    if pins == 0:
        raise NetlistError(f"{port} reaches no load")
    return cells, pins, depth


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: netlist_figures.py NETLIST")
    path = sys.argv[1]
    try:
        pins, areas = lef_views(PLATFORM)
        with open(path) as handle:
            netlist = Netlist(handle.read(), pins)
        holds = sorted(name for name in netlist.cells if is_hold(netlist, name))
        classes = collections.Counter({name: 0 for name in ("shift_qn_si", "shift_shared", "functional", "input_port")})
        by_cell = collections.Counter()
        for hold in holds:
            if not netlist.cells[hold].startswith(("BUF", "HB")):
                raise NetlistError(f"{hold} is a {netlist.cells[hold]}, not a buffer")
            classes[hold_class(netlist, hold)] += 1
            by_cell[netlist.cells[hold].split("_ASAP7")[0]] += 1
        trees = {port: tree(netlist, port) for port in TREE_PORTS}

        # placed cells and their area, macros apart, the spares counted on their own
        cells = collections.Counter()
        area = collections.Counter()
        groups = set()
        for name, master in netlist.cells.items():
            if master not in areas:
                raise NetlistError(f"cell {master} of {name} has no size in the LEFs")
            if master in BLOCKS:
                continue
            match = SPARE.match(name.lstrip("\\"))
            kind = "spare" if match else "design"
            if match:
                groups.add(match.group(1))
            cells[kind] += 1
            area[kind] += areas[master]
    except (OSError, NetlistError) as error:
        print(f"FAIL  netlist-figures: {path}: {error}")
        return 1

    # figures
    shift = classes["shift_qn_si"] + classes["shift_shared"]
    for name, count in classes.items():
        print(f"figure hold_{name} {count}")
    print(f"figure hold_shift {shift}")
    print(f"figure hold_all {len(holds)}")
    for cell, count in sorted(by_cell.items()):
        print(f"figure hold_cell_{cell} {count}")
    for port, (tree_cells, tree_pins, depth) in trees.items():
        print(f"figure {port}_cells {tree_cells}")
        print(f"figure {port}_pins {tree_pins}")
        print(f"figure {port}_depth {depth}")
    print(f"figure placed_cells {cells['design'] + cells['spare']}")
    print(f"figure placed_cells_without_spares {cells['design']}")
    print(f"figure spare_cells {cells['spare']}")
    print(f"figure spare_groups {len(groups)}")
    print(f"figure cell_area_um2 {area['design'] + area['spare']:.2f}")
    print(f"figure cell_area_without_spares_um2 {area['design']:.2f}")
    print(f"figure spare_area_um2 {area['spare']:.2f}")

    # targets
    status = 0
    for label, count, limit in (("hold buffers on shift paths", shift, SHIFT_LIMIT),
                                ("hold buffers", len(holds), HOLD_LIMIT)):
        verdict = "pass" if count <= limit else "FAIL"
        status |= count > limit
        print(f"{verdict}  netlist-figures: {label} {count}, at most {limit}")
    if AREA_LIMIT == "":
        print(f"note  netlist-figures: cell area without spares, fill and taps {area['design']:.1f} um2, "
              f"reported, no ceiling for this level")
    else:
        limit = float(AREA_LIMIT)
        verdict = "pass" if area["design"] <= limit else "FAIL"
        status |= area["design"] > limit
        print(f"{verdict}  netlist-figures: cell area without spares, fill and taps {area['design']:.1f} um2, "
              f"at most {limit:.0f} um2")
    return status


if __name__ == "__main__":
    sys.exit(main())
