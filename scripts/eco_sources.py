#!/usr/bin/env python3
# usage: eco_sources.py [--define NAME] [--period PORT=NS] [--add-file AFTER=PATH] [--macro OLD=NEW] PATCH BUILD
# Copies the RTL, testbench, test cases and model into BUILD/src, applies the
# change's patch there and writes BUILD/design.json with every path pointing
# into the copy, with the defines and clock periods of a grade if given. The repository's own
# files are never patched. A level with other memories adds its RTL files
# after a listed one and replaces macros in the copy's design description, so
# that the committed description, which the patch edits, stays as released.
import argparse
import filecmp
import json
import os
import re
import shutil
import subprocess
import sys

SOURCES = ["rtl", "tb", "tests", "model", "design.json"]
GENERATORS = ["model/ade_model.py", "model/gen_cases.py"]
CASES = "tests/cases"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--period", action="append", default=[])
    parser.add_argument("--add-file", action="append", default=[])
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("patch")
    parser.add_argument("build")
    args = parser.parse_args()
    patch, build = args.patch, args.build
    source = os.path.join(build, "src")
    shutil.rmtree(source, ignore_errors=True)
    os.makedirs(source)
    for name in SOURCES:
        if os.path.isdir(name):
            shutil.copytree(name, os.path.join(source, name),
                            ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
        else:
            shutil.copy(name, source)
    # Every hunk must apply exactly where the patch puts it. A hunk that only
    # applies with fuzz or at an offset stops the copy, because it may land
    # on code that has moved.
    with open(patch) as handle:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--fuzz=0", "--no-backup-if-mismatch",
                                 "-d", source], stdin=handle, capture_output=True, text=True)
    print(result.stdout, end="")
    inexact = [line for line in result.stdout.splitlines()
               if re.search(r"FAILED|rej|fuzz|offset|[Hh]unk", line)]
    if result.returncode != 0 or inexact or result.stderr.strip():
        print(result.stderr, end="")
        sys.exit(f"eco_sources: {patch} does not apply exactly")

    # The case files are not carried in the patch. When the patch changes the model or the
    # generator, the patched generator writes every case again in the copy, and each base
    # case that the patch does not touch must come out byte for byte as committed.
    with open(patch) as handle:
        patched = set(re.findall(r"^\+\+\+ b/(\S+)", handle.read(), re.MULTILINE))
    if patched & set(GENERATORS):
        result = subprocess.run([sys.executable, "model/gen_cases.py"], cwd=source, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr, end="")
            sys.exit("eco_sources: the patched generator failed")
        changed = []
        checked = 0
        for case in sorted(os.listdir(CASES)):
            base = os.path.join(CASES, case)
            if not os.path.isdir(base) or any(path.startswith(f"{base}/") for path in patched):
                continue
            for name in sorted(os.listdir(base)):
                copy = os.path.join(source, base, name)
                checked += 1
                if not os.path.isfile(copy) or not filecmp.cmp(os.path.join(base, name), copy, shallow=False):
                    changed.append(f"{case}/{name}")
        if changed:
            sys.exit("eco_sources: the patched generator changes base cases: " + ", ".join(changed))
        added = sorted(set(os.listdir(os.path.join(source, CASES))) - set(os.listdir(CASES)))
        print(f"eco_sources: cases generated again, {checked} base files unchanged, new cases: {' '.join(added) or 'none'}")

    # The testbench opens its cases under tests/cases of the working folder,
    # which is the project's root, so the copy is pointed at the patched cases.
    for bench_file in ["tb/albion_ade_tb.sv"]:
        path = os.path.join(source, bench_file)
        with open(path) as handle:
            text = handle.read()
        if text.count('"tests/cases/"') != 1:
            sys.exit(f"eco_sources: {bench_file} does not name tests/cases/ exactly once")
        with open(path, "w") as handle:
            handle.write(text.replace('"tests/cases/"', f'"{source}/tests/cases/"'))

    with open(os.path.join(source, "design.json")) as handle:
        design = json.load(handle)

    def moved(path):
        return os.path.join(source, path)

    for setting in args.add_file:
        after, path = setting.split("=")
        if after not in design["files"] or path in design["files"] or not os.path.isfile(path):
            sys.exit(f"eco_sources: cannot add {path} after {after}")
        design["files"].insert(design["files"].index(after) + 1, path)
    for setting in args.macro:
        old, new = setting.split("=")
        if design["macros"].count(old) != 1:
            sys.exit(f"eco_sources: no macro {old} in design.json")
        design["macros"][design["macros"].index(old)] = new
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    design["model"] = moved(design["model"])
    if args.define:
        design["defines"] = args.define
    for setting in args.period:
        port, period = setting.split("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1:
            sys.exit(f"eco_sources: no clock {port} in design.json")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
    with open(os.path.join(build, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    defines = f", defines {' '.join(args.define)}" if args.define else ""
    defines += "".join(f", {setting.split('=')[1]} for {setting.split('=')[0]}" for setting in args.macro)
    print(f"eco_sources: {patch} applied to {source}, {len(design['files'])} RTL files{defines}")


if __name__ == "__main__":
    main()
