#!/usr/bin/env python3
# usage: grade_sdc.py [--append FILE] BASE OUT OLD=NEW:COUNT...
# Writes a speed grade's constraints from the committed ones of the 1.12 GHz
# grade. Each OLD value, a number or a cell name, is replaced by NEW wherever
# it stands as a whole word in a command, and the file is written only if
# exactly COUNT were replaced.
# Comments are copied as they are, and FILE, the grade's own additions, is
# appended unchanged.
import os
import re
import sys


def main():
    arguments = sys.argv[1:]
    additions = None
    if arguments[:1] == ["--append"] and len(arguments) > 1:
        additions = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 3:
        sys.exit("usage: grade_sdc.py [--append FILE] BASE OUT OLD=NEW:COUNT...")
    base, out = arguments[0], arguments[1]
    edits = []
    for argument in arguments[2:]:
        match = re.fullmatch(r"([\w.]+)=([\w.]+):(\d+)", argument)
        if match is None:
            sys.exit(f"grade_sdc: {argument} is not OLD=NEW:COUNT")
        edits.append((match.group(1), match.group(2), int(match.group(3))))

    with open(base) as handle:
        lines = handle.read().splitlines(keepends=True)

    counts = {old: 0 for old, _, _ in edits}
    written = []
    for line in lines:
        if not line.lstrip().startswith("#"):
            for old, new, _ in edits:
                pattern = r"(?<![\w.])" + re.escape(old) + r"(?![\w.])"
                line, replaced = re.subn(pattern, new, line)
                counts[old] += replaced
        written.append(line)

    wrong = [f"{old} found {counts[old]} times, expected {count}" for old, _, count in edits if counts[old] != count]
    if wrong:
        sys.exit(f"grade_sdc: {base}: " + "; ".join(wrong))

    summary = ", ".join(f"{old} to {new} ({count})" for old, new, count in edits)
    if additions:
        with open(additions) as handle:
            written.append(handle.read())
        summary += f", {additions} appended"
    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    with open(out, "w") as handle:
        handle.write(f"# written by scripts/grade_sdc.py from {base}: {summary}\n")
        handle.write("# the figures in comments are those of the 1.12 GHz grade\n")
        handle.writelines(written)
    print(f"grade_sdc: {out} from {base}, {summary}")


if __name__ == "__main__":
    main()
