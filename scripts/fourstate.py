#!/usr/bin/env python3
"""Four-state simulation of the tile RTL: no control output is unknown once a reset has been applied.

Usage: fourstate.py --design DESIGN_FILE --lanes N --out DIR [--replace FILE ...]
The simulator is the hook named by the environment variable SIMULATE (tools/tools.mk).
"""
import argparse
import json
import os
import re
import subprocess
import sys

import lanes

BENCH = "tests/fourstate/fourstate_tb.sv"
TOP = "fourstate_tb"
SEED = "1"
TIME_OUT_S = 1800


def modules(path):
    with open(path) as stream:
        return set(re.findall(r"^\s*module\s+(\w+)", stream.read(), re.M))


def file_list(design_file, replacements):
    """The design's RTL with the simulation models in place of the macros' port lists, then the bench.
    A replacement file stands in for the RTL file that defines the same module."""
    with open(design_file) as stream:
        design = json.load(stream)
    models = sorted(os.path.join("models", name) for name in os.listdir("models") if name.endswith(".sv"))
    models += sorted(os.path.join("models/cells", name) for name in os.listdir("models/cells") if name.endswith(".sv"))
    taken = set()
    for path in models + replacements:
        taken |= modules(path)
    files = [path for path in design["files"] if not modules(path) & taken]
    return files + replacements + models + [BENCH]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--replace", nargs="*", default=[])
    args = parser.parse_args()

    print(f"measured: {args.design}")
    try:
        design_lanes, package = lanes.package_lanes(args.design)
    except (lanes.LaneError, OSError, KeyError, ValueError) as error:
        print(f"FAIL  lanes: the lane count of {args.design} can't be read: {error}")
        return 1
    lanes.guard(design_lanes == args.lanes, f"{args.design} lists {package}, {design_lanes} triplet lanes, "
                f"{args.lanes} built")

    simulate = os.environ.get("SIMULATE")
    if not simulate:
        print("FAIL  fourstate: SIMULATE names no simulator hook")
        return 1
    os.makedirs(args.out, exist_ok=True)
    try:
        files = file_list(args.design, args.replace)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL  fourstate: {error}")
        return 1
    listing = os.path.join(args.out, "files.f")
    with open(listing, "w") as stream:
        stream.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    for path in args.replace:
        print(f"fourstate: {path} stands in for the RTL")

    log = os.path.join(args.out, "sim.log")
    try:
        with open(log, "w") as stream:
            status = subprocess.run([simulate, listing, TOP, SEED], stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=TIME_OUT_S).returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL  fourstate: no end after {TIME_OUT_S} s, see {log}")
        return 1
    with open(log) as stream:
        text = stream.read()
    errors = [line for line in text.splitlines() if re.match(r"(ERROR|FATAL|Error)", line)]
    for line in errors[:10]:
        print(line)
    for line in text.splitlines():
        if line.startswith(("FIGURE", "PASS", "FAIL", "fourstate:")):
            print(line)
    verdict = re.search(r"^(PASS|FAIL) fourstate", text, re.M)
    if status != 0 or not verdict or verdict.group(1) != "PASS":
        print(f"FAIL  fourstate: simulator exit {status}, {verdict.group(0) if verdict else 'no verdict'}, see {log}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
