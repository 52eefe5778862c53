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
    (r"tersoff_tile_(?P<corner>\w\w)\.lib", "tile timing model of the functional mode at {corner}"),
    (r"tersoff_tile\.v", "tile routed netlist"),
    (r"tersoff_tile_pg\.v", "tile routed netlist with VDD, VSS, VDDPLL and VSSPLL"),
    (r"tersoff_tile\.spef", "tile parasitics, for SS, TT and FF"),
    (r"tersoff_tile_budgets_(?P<corner>\w\w)\.sdc",
     "tile port budgets at its pins at {corner}, as constraints, which integration reads"),
    (r"tersoff_tile_budgets_(?P<corner>\w\w)\.tsv", "tile port budgets at {corner}, a row for each port group"),
    (r"tersoff_tile_(?P<mode>func|shift)_(?P<corner>\w\w)\.sdc",
     "tile constraints of the {mode} mode at {corner}, as signed off, port delays at the pins"),
    (r"force_slice\.gds", "slice layout"),
    (r"force_slice\.lef", "slice abstract, as the tile was built with it"),
    (r"force_slice_(?P<corner>\w\w)\.lib", "slice timing model of the functional mode at {corner}"),
    (r"force_slice_(?P<corner>\w\w)\.latency", "slice mean register clock latency behind its clock pin at {corner}, ps"),
    (r"force_slice\.v", "slice routed netlist"),
    (r"force_slice_pg\.v", "slice routed netlist with VDD and VSS"),
    (r"force_slice\.spef", "slice parasitics, for SS, TT and FF"),
    (r"force_slice_(?P<mode>func|shift)_(?P<corner>\w\w)\.sdc",
     "slice constraints of the {mode} mode at {corner}, as signed off, port delays at the pins"),
]

MODES = {"func": "functional", "shift": "scan shift"}
DESIGNS = {"tile": "tersoff_tile", "slice": "force_slice"}


def describe(name):
    for pattern, text in CONTENTS:
        match = re.fullmatch(pattern, name)
        if match:
            fields = match.groupdict()
            return text.format(**{key: MODES[value] if key == "mode" else value.upper() for key, value in fields.items()})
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
    parser.add_argument("--modes", nargs="+", required=True)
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

    # The reference registers' arrivals that the stand-alone constraints were resolved with.
    arrivals = {}
    for level, design in DESIGNS.items():
        for mode in args.modes:
            for corner in args.corners:
                with open(folder / "work" / "sdc" / f"{design}_{mode}_{corner}.references.tsv") as handle:
                    for line in handle:
                        _, clock, early, late = line.rstrip("\n").split("\t")
                        figure = f"{float(early):.1f} / {float(late):.1f}"
                        arrivals.setdefault((level, mode, clock), {})[corner] = figure
    arrival_rows = [[level, mode, clock] + [corners.get(corner, "") for corner in args.corners]
                    for (level, mode, clock), corners in arrivals.items()]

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
  ``tersoff_tile_shift_<corner>.sdc`` and ``force_slice_shift_<corner>.sdc``.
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

Constraints
-----------

Integration reads ``tile/tersoff_tile_budgets_<corner>.sdc`` with the tile's timing model of the same corner
(``tile/tersoff_tile_<corner>.lib``). These are the port budgets above, against the clocks at the tile's pins.

The other SDC files hold the constraints that each level was signed off with, a file for each mode
(``func`` or ``shift``) and corner, for timing a level's routed netlist over its parasitics:

=========================================  ==========================================================================
files                                      read with
=========================================  ==========================================================================
``tile/tersoff_tile_<mode>_<corner>.sdc``  ``tersoff_tile.v`` and ``tersoff_tile.spef``, the slice's and the PLL's
                                           timing views of the corner
``slice/force_slice_<mode>_<corner>.sdc``  ``force_slice.v`` and ``force_slice.spef``
=========================================  ==========================================================================

The PLL's views (``tile_pll.lef`` and ``tile_pll_<corner>.lib``) are not in this folder.

The signed-off files count each port budget from the mean clock arrival at the registers, which a procedure
of the sign-off installation finds on the layout and which other tools lack. Here every port delay is
resolved to a number against the clock at the pin, so the files stand alone. The open timer read the
signed-off files over this folder's netlists and parasitics, a mode and corner a session as sign-off reads
them, and the register that the procedure chose for each clock gives the numbers. A latest delay is the
budget plus that register's late clock arrival for an input and the budget less it for an output, and an
earliest delay takes the early arrival the same way, as the timer applies a reference register. The clocks
are propagated. Each file names its reference registers, and ``make handoff-check`` reads every file back
over the same netlist and parasitics, where it must give each port delay within 0.001 ps and the worst
setup and hold slack of each port group within 0.01 ps of the signed-off files.

The numbers rest on this folder's SPEF, which the router extracted. Sign-off extracts the layout afresh, and
on its parasitics the procedure picks other reference registers with other arrivals, so the delays at the
pins in sign-off's own reports differ from these.

Clock arrivals at the reference registers, in ps, early / late:

{table(["level", "mode", "clock"] + corner_names.split(", "), arrival_rows)}

The budget constraints take an output's arrivals the other way round (see Port budgets), and their
reference registers come from the router's session, so their delays differ from these.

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
