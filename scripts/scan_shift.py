#!/usr/bin/env python3
"""Scan shift simulation of a level's netlist: a pattern goes through every chain and out intact.

Usage: scan_shift.py --level slice|tile --lanes N --netlist FILE --out DIR
                     [--slice-netlist FILE --slice-lef LEF [--tile-def DEF]]
The tile level takes the slice's netlist and abstract, and the DEF of its netlist's stage unless given.
The cells are simulated from their Liberty functions, the SRAMs and the PLL by the project's models.
The simulator is the hook named by the environment variable SIMULATE (tools/tools.mk).
"""
import argparse
import os
import re
import subprocess
import sys

import lanes

BENCH = "scripts/scan_shift_tb.sv"
TOP = "scan_shift_tb"
SEED = "1"
TIME_OUT_S = 3600
CHAINS = {"slice": 8, "tile": 40}

FAMILIES = ["AO_{}_SS_nldm_211120.lib.gz", "INVBUF_{}_SS_nldm_220122.lib.gz", "OA_{}_SS_nldm_211120.lib.gz",
            "SEQ_{}_SS_nldm_220123.lib", "SIMPLE_{}_SS_nldm_211120.lib.gz"]

# Cells without a function in their Liberty: taps, fill and decaps have no signal pins, and the
# clock gate is an integrated cell, which the project models itself.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
SCAN_FLOP = re.compile(r"^SDF[HL]")


class CannotRun(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    with open(path) as stream:
        return stream.read()


def masters(text):
    """Instance count of each master in a netlist."""
    found = {}
    for master, _ in CELL.findall(text):
        if master not in KEYWORDS:
            found[master] = found.get(master, 0) + 1
    return found


def modules(text):
    return set(re.findall(r"^\s*module\s+(\w+)", text, re.M))


def cell_models(out):
    """Verilog of every standard cell, written from its Liberty function."""
    if "FLOW_HOME" not in os.environ:
        raise CannotRun("FLOW_HOME is not set")
    library = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    libraries = [os.path.join(library, "asap7sc7p5t_" + family.format(vt))
                 for family in FAMILIES for vt in ["LVT", "RVT", "SLVT"]]
    for path in libraries:
        if not os.path.isfile(path):
            raise CannotRun(f"{path} is missing")
    script = os.path.join(out, "cells.ys")
    target = os.path.join(out, "cells.v")
    with open(script, "w") as stream:
        for path in libraries:
            stream.write(f"read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch {path}\n")
        stream.write(f"write_verilog -noattr {target}\n")
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRun(f"the cell models could not be written: {result.stderr.strip()[-300:]}")
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(CHAINS), required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-lef")
    parser.add_argument("--tile-def")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = args.netlist
    out = args.out
    simulate = os.environ.get("SIMULATE")
    try:
        if args.level == "tile" and not (args.slice_netlist and args.slice_lef):
            raise CannotRun("the tile level needs --slice-netlist and --slice-lef")
        slice_netlist = netlist if args.level == "slice" else args.slice_netlist
        netlists = [netlist] + ([slice_netlist] if args.level == "tile" else [])
        tile_def = args.tile_def or os.path.splitext(netlist)[0] + ".def"
        print(f"measured: {', '.join(netlists + ([tile_def, args.slice_lef] if args.level == 'tile' else []))}")
        texts = {path: read(path) for path in netlists}

        # Lanes of the slice, and at the tile the die around the slice abstract.
        slice_lanes = lanes.name_lanes(name for master, name in CELL.findall(texts[slice_netlist])
                                       if master not in KEYWORDS)
        lanes.guard(len(slice_lanes) == args.lanes, f"{len(slice_lanes)} triplet lanes "
                    f"({', '.join(map(str, slice_lanes))}) in {slice_netlist}, {args.lanes} built")
        if args.level == "tile":
            lanes.guard(*lanes.outline_fits(tile_def, args.slice_lef))

        if not simulate:
            raise CannotRun("SIMULATE names no simulator hook")
        os.makedirs(out, exist_ok=True)

        width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", texts[netlist], re.M)
        if not width or int(width.group(1)) + 1 != CHAINS[args.level]:
            raise CannotRun(f"{netlist} has no scan_in bus of {CHAINS[args.level]} chains")

        # Scan flops: the tile's own and those of its four slice copies.
        used = masters(texts[netlist])
        flops = sum(count for master, count in used.items() if SCAN_FLOP.match(master))
        if args.level == "tile":
            copies = used.get("force_slice", 0)
            if copies != 4 or "force_slice" not in modules(texts[args.slice_netlist]):
                raise CannotRun(f"{netlist} holds {copies} slices and {args.slice_netlist} no force_slice")
            slice_used = masters(texts[args.slice_netlist])
            flops += copies * sum(count for master, count in slice_used.items() if SCAN_FLOP.match(master))
            used.update({master: used.get(master, 0) + count for master, count in slice_used.items()})
        if flops == 0:
            raise CannotRun(f"{netlist} holds no scan flops")

        # MODELS
        cells = cell_models(out)
        defined = modules(read(cells))
        for text in texts.values():
            defined |= modules(text)
        models = sorted(os.path.join("models", name) for name in os.listdir("models") if name.endswith(".sv"))
        models += sorted(os.path.join("models/cells", name) for name in os.listdir("models/cells")
                         if name.endswith(".sv"))
        needed = []
        for path in models:
            own = modules(read(path))
            if own & set(used) and not own & defined:
                needed.append(path)
                defined |= own
        stubs = sorted(master for master in used if master not in defined and PHYSICAL.match(master))
        missing = sorted(master for master in used if master not in defined and not PHYSICAL.match(master))
        if missing:
            raise CannotRun(f"no model for {', '.join(missing[:5])}")
        stub_file = os.path.join(out, "physical_cells.v")
        with open(stub_file, "w") as stream:
            stream.write("".join(f"module {master};\nendmodule\n" for master in stubs))
    except (CannotRun, lanes.LaneError, OSError, ValueError) as error:
        print(f"FAIL  scan_shift: {error}")
        return 1

    listing = os.path.join(out, "files.f")
    defines = [f"+define+CHAINS={CHAINS[args.level]}", f"+define+SCAN_FLOPS={flops}"]
    if args.level == "tile":
        defines.append("+define+TILE")
    files = [cells, stub_file] + needed + netlists + [BENCH]
    with open(listing, "w") as stream:
        stream.write("\n".join(defines + [os.path.abspath(path) for path in files]) + "\n")
    print(f"scan_shift: {args.level} from {', '.join(netlists)}, {flops} scan flops, {CHAINS[args.level]} chains")

    log = os.path.join(out, "sim.log")
    try:
        with open(log, "w") as stream:
            status = subprocess.run([simulate, listing, TOP, SEED, "netlist"], stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=TIME_OUT_S).returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL  scan_shift: no end after {TIME_OUT_S} s, see {log}")
        return 1
    text = read(log)
    errors = [line for line in text.splitlines() if re.match(r"(ERROR|FATAL|Error)", line)]
    for line in errors[:10]:
        print(line)
    for line in text.splitlines():
        if line.startswith(("FIGURE", "PASS", "FAIL", "scan_shift:")):
            print(line)
    verdict = re.search(r"^(PASS|FAIL) scan_shift", text, re.M)
    if status != 0 or not verdict or verdict.group(1) != "PASS":
        print(f"FAIL  scan_shift: simulator exit {status}, {verdict.group(0) if verdict else 'no verdict'}, see {log}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
