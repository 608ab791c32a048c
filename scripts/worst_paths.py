"""Print the worst paths of a sign-off run as an RST table.

usage: python3 scripts/worst_paths.py SIGNOFF_DIR [GROUP]

SIGNOFF_DIR is the sign-off output of the block (the folder that holds
timing/). The five worst setup paths come from timing/func/SS/setup.rpt and
the five worst hold paths from timing/func/FF/hold.rpt, both of the path
group GROUP (default clk).
"""
import re
import sys


def unit(name):
    name = name.split(" ")[0]
    if "." not in name:
        return "port " + re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\.[^.]*$", "", name)


def register(name):
    return re.sub(r"\$_\w+$", "", name.split(" ")[0])


def paths(report, group):
    text = open(report).read()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        sys.exit(f"error: no path in {report}")
    found = []
    for block in blocks:
        if f"Path Group: {group}\n" not in block:
            continue
        start = block.split("\n")[0]
        end = block.split("Endpoint: ")[1].split("\n")[0]
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        arrival = re.search(r"(-?\d+\.\d+)\s+data arrival time", block)
        if not slack or not arrival:
            sys.exit(f"error: unparsed path from {start} in {report}")
        cells = re.findall(r"[\^v] (\S+)/\S+ \((\S+)\)", block)
        logic = [name for name, _ in cells if not name.startswith("clkbuf") and "$_" not in name
                 and not re.match(r"^[a-z_]+\[\d+\]$|^[a-z_]+$", name)]
        found.append((start, end, float(slack.group(1)) * 1000, len(set(logic))))
    if len(found) < 5:
        sys.exit(f"error: {len(found)} paths of group {group} in {report}, expected 5")
    return found[:5]


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    root = sys.argv[1]
    group = sys.argv[2] if len(sys.argv) == 3 else "clk"
    rows = []
    for check, corner, name in (("setup", "SS", "setup.rpt"), ("hold", "FF", "hold.rpt")):
        for start, end, slack, cells in paths(f"{root}/timing/func/{corner}/{name}", group):
            launch = register(start)
            capture = register(end)
            crossing = unit(launch) if unit(launch) == unit(capture) else f"{unit(launch)} to {unit(capture)}"
            rows.append((f"{check} {corner}", launch, capture, f"{slack:+.1f}", str(cells), crossing))
    header = ("check", "start", "end", "slack (ps)", "cells", "unit")
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    print(rule)
    print(" ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)


main()
