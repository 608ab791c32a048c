#!/usr/bin/env python3
# usage: check_drop_in.py REFERENCE_DEF DEF
# A drop-in level keeps the outline, the pins and the M7 reservation of the
# level that it replaces, so DEF is compared with REFERENCE_DEF on the units,
# the die area, every pin (name, direction, use, layer, box, placement status,
# place and orientation, supply pins included) and the M7 blockages.
import re
import sys

passed = 0
failed = 0


def check(name, ok, detail):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\b", text, re.MULTILINE | re.DOTALL)
    if match is None:
        sys.exit(f"FAIL  read: {path} has no {name} section")
    return int(match.group(1)), match.group(2)


def read(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"FAIL  read: {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.MULTILINE)
    if units is None or die is None:
        sys.exit(f"FAIL  read: {path} has no UNITS or DIEAREA line")

    count, body = section(text, "PINS", path)
    pins = {}
    for entry in re.findall(r"^\s*- (.*?);", body, re.MULTILINE | re.DOTALL):
        words = entry.split()
        name = words[0]
        header = re.match(r"\S+ \+ NET (\S+)((?: \+ (?:SPECIAL|DIRECTION \S+|USE \S+))*)", " ".join(words))
        if header is None or name in pins:
            sys.exit(f"FAIL  read: unparsed or repeated pin {name} in {path}")
        ports = []
        for port in re.split(r"\+ PORT\b", " ".join(words))[1:] or [" ".join(words)]:
            shapes = sorted(re.findall(r"\+ LAYER (\S+) (?:\+ MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                       port))
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not shapes or place is None:
                sys.exit(f"FAIL  read: pin {name} in {path} has no layer shape or place")
            ports.append((tuple(shapes), place.groups()))
        pins[name] = (header.group(1), header.group(2).strip(), tuple(sorted(ports)))
    if len(pins) != count:
        sys.exit(f"FAIL  read: {path} declares {count} pins and lists {len(pins)}")

    count, body = section(text, "BLOCKAGES", path) if "\nBLOCKAGES " in text else (0, "")
    blockages = re.findall(r"^\s*- LAYER M7 (.*?);", body, re.MULTILINE | re.DOTALL)
    return units.group(1), die.group(1).strip(), pins, sorted(" ".join(b.split()) for b in blockages)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_drop_in.py REFERENCE_DEF DEF")
    reference, design = sys.argv[1], sys.argv[2]
    ref_units, ref_die, ref_pins, ref_blockages = read(reference)
    units, die, pins, blockages = read(design)

    check("units", units == ref_units, f"{units} a micron, reference {ref_units}")
    check("outline", die == ref_die, f"DIEAREA {die}, reference {ref_die}")

    missing = sorted(set(ref_pins) - set(pins))
    extra = sorted(set(pins) - set(ref_pins))
    changed = sorted(name for name in set(pins) & set(ref_pins) if pins[name] != ref_pins[name])
    supplies = sum(1 for entry in ref_pins.values() if "SPECIAL" in entry[1])
    detail = f"{len(pins)} pins against {len(ref_pins)} ({supplies} supply pins in the reference)"
    for label, names in (("missing", missing), ("added", extra), ("changed", changed)):
        if names:
            detail += f", {label} {len(names)}: " + ", ".join(names[:8])
    check("pins", not (missing or extra or changed), detail)
    for name in changed[:4]:
        for which, entry in (("reference", ref_pins[name]), ("this", pins[name])):
            shapes, place = entry[2][0]
            print(f"      {name} {which}: {entry[1]}, {' '.join(shapes[0])}, {' '.join(place)}")

    same = blockages == ref_blockages
    check("M7 blockages", same and len(blockages) > 0,
          f"{len(blockages)} against {len(ref_blockages)} in the reference, "
          + ("every one the same" if same else f"{len(set(ref_blockages) - set(blockages))} of them not found"))

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
