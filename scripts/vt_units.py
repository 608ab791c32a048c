"""Threshold voltages and leakage at SS by unit and by slack.

usage: python3 scripts/vt_units.py TSV NETLIST [TSV NETLIST]

TSV is the cell list that scripts/vt_cells.tcl writes from a saved stage, and
NETLIST the stage's netlist, which gives every cell its unit as
scripts/unit_areas.py does, each lane apart. With a second level, each table
gets the difference, and the SLVT cells of the first level are split by what
the same instance is in the second.
"""
import collections
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_areas import cell_units  # noqa: E402

BINS = [(None, 25), (25, 32), (32, 45), (45, 65), (65, 100), (100, None)]


def read(tsv, netlist):
    units = {name: unit for _, name, unit in cell_units(netlist, lanes=True)}
    cells = {}
    with open(tsv) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name = row["instance"].replace("\\", "")
            if name not in units:
                sys.exit(f"vt-units: {name} of {tsv} is not in {netlist}")
            slack = float(row["slack_ps"]) if row["slack_ps"] else None
            cells[name] = (row["vt"], float(row["leakage_nw"]), slack, units[name])
    return cells


def bin_of(slack):
    if slack is None:
        return "untimed"
    for low, high in BINS:
        if (low is None or slack >= low) and (high is None or slack < high):
            return label(low, high)


def label(low, high):
    if low is None:
        return f"below {high} ps"
    if high is None:
        return f"{low} ps and above"
    return f"{low} to {high} ps"


def table(cells, key):
    counts = collections.defaultdict(collections.Counter)
    for vt, leakage, slack, unit in cells.values():
        group = key(unit, slack)
        counts[group][vt] += 1
        counts[group][vt + "_nw"] += leakage
        counts[group]["all_nw"] += leakage
    return counts


def show(title, levels, key, order):
    print(f"vt-units: {title}")
    header = f"  {'group':18s}"
    for index in range(len(levels)):
        header += f" {'SL':>6s} {'SL uW':>7s} {'L':>6s} {'L uW':>7s} {'all uW':>7s} |"
    if len(levels) == 2:
        header += f" {'dSL':>6s} {'dSL uW':>7s} {'dall uW':>8s}"
    print(header)
    tables = [table(cells, key) for cells in levels]
    groups = [group for group in order if any(group in each for each in tables)]
    groups += sorted(set().union(*tables) - set(groups))
    totals = [collections.Counter() for _ in levels]
    for group in groups + ["total"]:
        line = f"  {group:18s}"
        rows = []
        for index, counts in enumerate(tables):
            row = totals[index] if group == "total" else counts.get(group, collections.Counter())
            if group != "total":
                totals[index].update(row)
            rows.append(row)
            line += (f" {row['SL']:6d} {row['SL_nw'] / 1000:7.1f} {row['L']:6d} {row['L_nw'] / 1000:7.1f}"
                     f" {row['all_nw'] / 1000:7.1f} |")
        if len(rows) == 2:
            line += (f" {rows[0]['SL'] - rows[1]['SL']:+6d} {(rows[0]['SL_nw'] - rows[1]['SL_nw']) / 1000:+7.1f}"
                     f" {(rows[0]['all_nw'] - rows[1]['all_nw']) / 1000:+8.1f}")
        print(line)


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit(__doc__)
    levels = [read(sys.argv[1], sys.argv[2])]
    if len(sys.argv) == 5:
        levels.append(read(sys.argv[3], sys.argv[4]))
    units = ["g_lane[0]", "g_lane[1]", "g_lane[2]", "g_lane[3]", "g_lane[4]", "u_cfar", "u_power",
             "u_ingest", "u_sequencer", "u_corner_turn", "u_broadcast", "u_doppler_store", "u_det_out",
             "u_ring", "u_cfg_sync", "other", "spares"]
    show("by unit", levels, lambda unit, slack: unit, units)
    show("by worst setup slack at SS through the cell", levels, lambda unit, slack: bin_of(slack),
         [label(low, high) for low, high in BINS] + ["untimed"])

    if len(levels) == 2:
        first, second = levels
        split = collections.defaultdict(collections.Counter)
        for name, (vt, leakage, slack, unit) in first.items():
            if vt != "SL":
                continue
            other = second.get(name)
            kind = "new instance" if other is None else f"{other[0]} in the other"
            split[unit][kind] += 1
            split["total"][kind] += 1
        kinds = ["SL in the other", "L in the other", "R in the other", "new instance"]
        print("vt-units: SLVT cells of the first level by what the instance is in the second")
        print(f"  {'group':18s}" + "".join(f" {kind:>16s}" for kind in kinds))
        for unit in [each for each in units if each in split] + ["total"]:
            print(f"  {unit:18s}" + "".join(f" {split[unit][kind]:16d}" for kind in kinds))


if __name__ == "__main__":
    main()
