#!/usr/bin/env python3
# usage: check_vt.py NETLIST_OR_DEF [LIMIT_PERCENT]
import collections
import re
import sys

# Taps, fillers and decaps are left out of the count, which can only raise
# the share.
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def masters(path):
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        start = text.find("\nCOMPONENTS ")
        end = text.find("\nEND COMPONENTS", start)
        if start < 0 or end < 0:
            sys.exit(f"vt: no COMPONENTS section in {path}")
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", text[start:end], re.MULTILINE)
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S", text, re.MULTILINE)


def main():
    path = sys.argv[1]
    limit = float(sys.argv[2]) if len(sys.argv) > 2 else 28.0
    counts = collections.Counter()
    for master in masters(path):
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(L|R|SL)", master)
        if match is None or match.group(1).startswith(PHYSICAL):
            continue
        counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL  vt: no standard cells found in {path}")
        return 1
    share = 100.0 * counts["SL"] / total
    detail = ", ".join(f"{NAMES[vt]} {counts[vt]}" for vt in ("L", "R", "SL"))
    verdict = "pass" if share < limit else "FAIL"
    print(f"{verdict}  vt: SLVT {share:.1f}% of {total} cells, limit under {limit:g}% ({detail})")
    return 0 if share < limit else 1


if __name__ == "__main__":
    sys.exit(main())
