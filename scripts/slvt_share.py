#!/usr/bin/env python3
"""SLVT cells as a share of the cells of each level's netlist.

Usage: slvt_share.py --lanes N (--slice NETLIST | --slice-dir DIR) (--tile NETLIST | --tile-dir DIR)
                     --slice-lef LEF [--tile-def DEF]
From a folder the latest stage is taken. The tile's DEF is the one of its netlist's stage unless given.
"""
import argparse
import os
import re
import sys

import lanes

LIMIT_PCT = 35.0
STAGES = ["final.v", "5_route.v", "4_cts.v", "3_place.v"]

# Taps, fill and decaps are physical only; macros and the hardened slice have no Vt.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


class CannotRun(Exception):
    pass


def latest_netlist(folder):
    """The netlist of the latest stage that is not older than the stage before it."""
    found = [os.path.join(folder, stage) for stage in STAGES]
    found = [path for path in found if os.path.isfile(path)]
    if not found:
        raise CannotRun(f"{folder} has no placed or later netlist ({', '.join(STAGES)})")
    for later, earlier in zip(found, found[1:] + [None]):
        if earlier is None or os.path.getmtime(later) >= os.path.getmtime(earlier):
            return later
        print(f"slvt_share: {later} is older than {earlier}, so it is from an earlier build and is skipped")
    return found[-1]


def count(path):
    """Cells of each flavour, the instances that are not standard cells, and the triplet lanes."""
    flavours = {"SL": 0, "L": 0, "R": 0}
    others = {}
    names = []
    with open(path) as stream:
        for line in stream:
            match = CELL.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master = match.group(1)
            names.append(match.group(2))
            if PHYSICAL.match(master):
                continue
            flavour = FLAVOUR.search(master)
            if flavour:
                flavours[flavour.group(1)] += 1
            else:
                others[master] = others.get(master, 0) + 1
    if sum(flavours.values()) == 0:
        raise CannotRun(f"{path} holds no standard cells")
    return flavours, others, lanes.name_lanes(names)


def share(flavours):
    return 100.0 * flavours["SL"] / sum(flavours.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, required=True)
    slice_group = parser.add_mutually_exclusive_group(required=True)
    slice_group.add_argument("--slice")
    slice_group.add_argument("--slice-dir")
    tile_group = parser.add_mutually_exclusive_group(required=True)
    tile_group.add_argument("--tile")
    tile_group.add_argument("--tile-dir")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--tile-def")
    args = parser.parse_args()

    missed = 0
    try:
        slice_path = args.slice or latest_netlist(args.slice_dir)
        tile_path = args.tile or latest_netlist(args.tile_dir)
        tile_def = args.tile_def or os.path.splitext(tile_path)[0] + ".def"
        print(f"measured: {slice_path}, {tile_path}, {tile_def}, {args.slice_lef}")
        slice_cells, _, slice_lanes = count(slice_path)
        tile_cells, tile_others, _ = count(tile_path)
        fits, outline = lanes.outline_fits(tile_def, args.slice_lef)
    except (CannotRun, lanes.LaneError, OSError, ValueError) as error:
        print(f"FAIL  slvt_share: {error}")
        return 1
    lanes.guard(len(slice_lanes) == args.lanes,
                f"{len(slice_lanes)} triplet lanes ({', '.join(map(str, slice_lanes))}) in {slice_path}, {args.lanes} built")
    lanes.guard(fits, outline)

    copies = tile_others.get("force_slice", 0)
    if copies != 4:
        print(f"FAIL  slvt_share: {tile_path} holds {copies} slices, not 4")
        return 1
    flat = {key: tile_cells[key] + copies * slice_cells[key] for key in tile_cells}

    for name, path, cells in [("slice", slice_path, slice_cells), ("tile_top", tile_path, tile_cells),
                              ("tile_flat", f"{tile_path} with 4 x {slice_path}", flat)]:
        value = share(cells)
        print(f"slvt_share: {name} from {path}: {cells['SL']} SLVT of {sum(cells.values())} cells "
              f"({cells['L']} LVT, {cells['R']} RVT)")
        print(f"FIGURE slvt_share_{name}_pct {value:.2f}")
        if value <= LIMIT_PCT:
            print(f"PASS  slvt_share_{name}_pct: {value:.2f}% (at most {LIMIT_PCT:g})")
        else:
            print(f"FAIL  slvt_share_{name}_pct: {value:.2f}% (at most {LIMIT_PCT:g})")
            missed += 1
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
