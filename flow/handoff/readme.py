#!/usr/bin/env python3
"""Writes the hand-off folder's README from the files that stand in it."""

import argparse
import csv
import re
import subprocess
from pathlib import Path

CONTENTS = [
    (r"tersoff_tile\.gds", "tile layout with the four slices' drawings merged in"),
    (r"tersoff_tile\.lef", "tile abstract, signal pins at the edges and supply pins at the bumps on M9"),
    (r"tersoff_tile_(\w\w)\.lib", "tile timing model of the functional mode at {0}"),
    (r"tersoff_tile\.v", "tile routed netlist"),
    (r"tersoff_tile_pg\.v", "tile routed netlist with VDD, VSS, VDDPLL and VSSPLL"),
    (r"tersoff_tile\.spef", "tile parasitics, for SS, TT and FF"),
    (r"tersoff_tile_budgets_(\w\w)\.sdc", "tile port budgets at its pins at {0}, as constraints"),
    (r"tersoff_tile_budgets_(\w\w)\.tsv", "tile port budgets at {0}, a row for each port group"),
    (r"tile_func\.sdc", "tile constraints of the functional mode, as signed off"),
    (r"tile_shift\.sdc", "tile constraints of the scan shift mode, as signed off"),
    (r"force_slice\.gds", "slice layout"),
    (r"force_slice\.lef", "slice abstract, as the tile was built with it"),
    (r"force_slice_(\w\w)\.lib", "slice timing model of the functional mode at {0}"),
    (r"force_slice_(\w\w)\.latency", "slice mean register clock latency behind its clock pin at {0}, ps"),
    (r"force_slice\.v", "slice routed netlist"),
    (r"force_slice_pg\.v", "slice routed netlist with VDD and VSS"),
    (r"force_slice\.spef", "slice parasitics, for SS, TT and FF"),
    (r"slice_func\.sdc", "slice constraints of the functional mode with its port budgets, as signed off"),
    (r"slice_shift\.sdc", "slice constraints of the scan shift mode, as signed off"),
]


def describe(name):
    for pattern, text in CONTENTS:
        match = re.fullmatch(pattern, name)
        if match:
            return text.format(*(group.upper() for group in match.groups()))
    raise SystemExit(f"readme.py: no description for {name}")


def size(path):
    count = path.stat().st_size
    if count >= 1e5:
        return f"{count / 1e6:.1f} MB"
    return f"{count / 1e3:.1f} kB" if count >= 1e3 else f"{count} B"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def supply_pins(lef):
    pins = {}
    current = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            current = words[1]
        elif words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            pins[current] = 0
        elif words[:1] == ["PORT"] and current in pins:
            pins[current] += 1
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    folder = Path(args.dir)

    files = []
    for level in ("tile", "slice"):
        for path in sorted((folder / level).iterdir()):
            files.append([f"``{level}/{path.name}``", size(path), describe(path.name)])

    pins = supply_pins(folder / "tile" / "tersoff_tile.lef")
    shapes = ", ".join(f"{name} {count}" for name, count in pins.items())

    budgets = {}
    for corner in args.corners:
        with open(folder / "tile" / f"tersoff_tile_budgets_{corner}.tsv") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                key = (row["port"], row["direction"], row["clock"], row["budget_max_ns"], row["bits"])
                budgets.setdefault(key, {})[corner] = (row["pin_min_ps"], row["pin_max_ps"])
    budget_rows = []
    for (port, direction, clock, budget, bits), corners in budgets.items():
        budget_rows.append([f"``{port}``", bits, direction, clock, budget]
                           + [f"{corners[corner][1]} / {corners[corner][0]}" for corner in args.corners])

    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()
    corner_names = ", ".join(corner.upper() for corner in args.corners)

    text = f"""Wetherby-FPT hand-off
=====================

The Wetherby-FPT force tile (``tersoff_tile``) and its hardened force slice (``force_slice``), in ASAP7, as the
routed databases of both levels give them. The tile holds four slices around a spine of its own logic, 4 SRAMs
and a PLL in its southwest corner; each slice holds 16 SRAMs.

Contents
--------

{table(["file", "size", "content"], files)}

``MANIFEST.sha256`` holds the SHA-256 of each file.

Layout and abstracts
--------------------

The tile's GDS holds the slices' own GDS. The SRAMs (``fakeram*``) and the PLL (``tile_pll``) have no drawing
in the kit or the project, so they stay empty cells under their own names, and their layouts must be merged in
at integration.

Both abstracts obstruct every layer that the layout uses over the whole outline. Signal pins are those of the
routed layout. The tile's supply pins are the M9 straps of each net under the 16 um bump pads that the tile's
drop analysis feeds, one port a strap ({shapes}).

Timing models
-------------

Each model covers the functional mode (``test_mode`` and ``scan_en`` held at 0) at one corner, written in a
session with that corner alone, from the signed-off constraints without their driving cells, which would
otherwise be counted into every arc. The tile's models are timed over its extracted parasitics, with the
slices' models inside. The slice's models are those that the tile was built and signed off with, written from
the slice's clock-tree stage with wires estimated from placement.

What the models leave out:

- The core clock. It starts at the PLL's output inside the tile, so no pin carries it, and the core domain's
  own paths are not in the tile's model. Only paths from and to the fabric, APB and reference clock pins are.
  The crossings into the core domain are bounded inside the tile.
- The SRAMs' other corners. The SRAMs have a typical view only, which both levels take at every corner, and
  the PLL's views are written from its stated figures. Every timing figure of the models is an estimate.
- Exceptions given with ``-through`` or ``-to``: the bound on the PLL's lock and the false paths to
  ``scan_out``. The model can be tighter than the tile there (``scan_out[37]`` to ``scan_out[39]``).
- The scan shift mode. The scan ports carry no functional timing, and the shift constraints stand in
  ``tile_shift.sdc`` and ``slice_shift.sdc``.
- The resets' bounds. The reset pins assert asynchronously and are bounded inside the tile by maximum delays
  from the pins, so they have no port budget.
- The on-chip variation. The arcs carry the delays without the constraints' derates (5% on cells and nets,
  10% on the SRAMs and the PLL), so a top must put derates on the models' cells. The tile's budget
  constraints put the 5% on it.
- Credit for the clock tree that a port path shares with its reference register, so output paths read
  tighter at the pins than in the tile's own timing. Port slacks at the pins agree with the tile's own only
  to some ps either way.

The clocks must be propagated when a model is timed. With an ideal clock the timer takes the model's clock
tree as ideal too, and a port path loses the tile's clock latency.

Port budgets
------------

The tile's budgets, as its sign-off limits give them, count from the mean register clock arrival inside the
tile. The budget tables give each port group's budget, the constraint as signed off, the early and
late arrival of the reference register's clock, and the delay at the pins that follows: the latest input is
the budget plus the late arrival, the earliest the budget plus the early one, and an output's delays are the
budget less the early (latest) and the late (earliest) arrival. The arrivals are taken behind the driver of each clock pin, as
in sign-off. The constraint files give the same delays against the clocks at the tile's own pins, with the
driver (``BUFx4_ASAP7_75t_R``) and the 5 fF load of the budgets, and the derates on the model's cell.

Delays at the pins, in ps, latest / earliest:

{table(["port", "bits", "direction", "clock", "budget (ns)"] + corner_names.split(", "), budget_rows)}

Parasitics
----------

The kit has one set of extraction rules, and sign-off times SS, TT and FF on one extraction of it, so each
level has one SPEF for all three corners. It is extracted afresh from the routed database. The tile's SPEF
covers its own nets, and the slices' come from the slice's SPEF (``read_spef -path`` for each of
``u_slice_sw``, ``u_slice_nw``, ``u_slice_se`` and ``u_slice_ne``).

This note is written by ``flow/handoff/readme.py`` of the project at {commit}.
"""
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
