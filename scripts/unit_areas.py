"""Standard-cell area of each unit in a final netlist.

usage: python3 scripts/unit_areas.py NETLIST

A cell whose name carries its unit (u_cfar.*, g_lane[2].*) counts to that
unit. Synthesis flattens the design, so most logic cells have no such name,
and each of them counts to the unit of the nearest named cell in its fan-out,
found breadth-first from every named cell at once through the inputs of
unnamed cells. The lanes count as one unit. Areas come from the kit's LEF
views in $FLOW_HOME (default /opt/orfs/flow); taps, fill and decaps are left
out. A cell whose master has no LEF size stops the script.
"""
import collections
import os
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def cell_sizes():
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    sizes = {}
    for vt in ("L", "R", "SL"):
        master = None
        with open(os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef")) as handle:
            for line in handle:
                found = re.match(r"MACRO (\S+)", line)
                if found:
                    master = found.group(1)
                found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if found and master:
                    sizes[master] = float(found.group(1)) * float(found.group(2))
    return sizes


def unit_of(name, lanes=False):
    if "." not in name or name.startswith("spare_"):
        return None
    unit = name.split(".")[0]
    return unit if lanes and unit.startswith("g_lane[") else re.sub(r"\[\d+\]", "", unit)


def cell_units(path, lanes=False):
    """Every cell of the netlist at PATH as (master, name, unit), each lane a
    unit of its own where LANES is set."""
    text = open(path).read()
    cells = []
    for found in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        master, name, body = found.groups()
        if master in ("module", "input", "output", "wire", "assign") or master.startswith("fake"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        cells.append((master, name.replace("\\", ""), pins))

    driver = {}
    for index, (_, _, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = index
    owner = {}
    queue = collections.deque()
    for index, (_, name, _) in enumerate(cells):
        if unit_of(name):
            owner[index] = unit_of(name, lanes)
            queue.append(index)
    while queue:
        index = queue.popleft()
        for pin, net in cells[index][2].items():
            source = driver.get(net)
            if (pin not in OUTPUTS and source is not None and source not in owner
                    and not unit_of(cells[source][1])):
                owner[source] = owner[index]
                queue.append(source)
    return [(master, name, "spares" if name.startswith("spare_") else owner.get(index, "other"))
            for index, (master, name, _) in enumerate(cells)]


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    sizes = cell_sizes()
    area = collections.Counter()
    for master, name, unit in cell_units(sys.argv[1]):
        if master.startswith(("TAPCELL", "FILL", "DECAP")):
            continue
        if master not in sizes:
            sys.exit(f"unit-areas: no LEF size for {master} ({name})")
        area[unit] += sizes[master]
    for unit, value in area.most_common():
        print(f"unit-areas: {unit:16s} {value:9.1f} um2")
    print(f"unit-areas: total            {sum(area.values()):9.1f} um2")


if __name__ == "__main__":
    main()
