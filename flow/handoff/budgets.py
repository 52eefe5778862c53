#!/usr/bin/env python3
"""Port budgets of the tile at its pins, from the constraints as the layout session read them."""

import argparse
import re
import sys
import tomllib
from collections import defaultdict

DELAY = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](?: -(min|max))?"
                   r"(?: -add_delay)?(?: -reference_pin \[get_pins \{([^}]+)\}\])? \[get_ports \{([^}]+)\}\]$")
CLOCK = re.compile(r"^create_clock -name (\S+) -period (\S+)(?: -waveform \{[^}]*\})? \[get_ports \{([^}]+)\}\]$")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$")
CASE = re.compile(r"^set_case_analysis [01] \[get_ports \{[^}]+\}\]$")
DERATE = re.compile(r"^set_timing_derate -(early|late) (\S+)$")


def fail(message):
    sys.exit(f"budgets.py: {message}")


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def read_limits(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    budgets = {}
    driver = load = None
    for entry in limits.get("timing", {}).get("port", []):
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if "driver" in entry:
            driver, load = entry["driver"], entry["load_ff"]
        if "func" not in entry.get("modes", []):
            continue
        for direction in ("input", "output"):
            if f"{direction}_ns" in entry:
                for name in names:
                    budgets[name] = (direction, entry[f"{direction}_ns"])
    if not budgets or driver is None:
        fail(f"{path} gives no functional port budgets or no driver")
    return budgets, driver, load


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--sdc-out", required=True)
    parser.add_argument("--table-out", required=True)
    args = parser.parse_args()

    budgets, driver, load = read_limits(args.limits)

    arrivals = {}
    with open(args.arrivals) as handle:
        for line in handle:
            pin, clock, early, late = line.rstrip("\n").split("\t")
            arrivals[(pin, clock)] = (float(early), float(late))

    # CONSTRAINTS AS READ
    delays = defaultdict(dict)
    clocks = {}
    uncertainty = []
    cases = []
    derates = {}
    with open(args.sdc) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith(("set_input_delay", "set_output_delay")):
                match = DELAY.match(line)
                if not match:
                    fail(f"unread line in {args.sdc}: {line}")
                direction, value, clock, side, reference, port = match.groups()
                for each in [side] if side else ["min", "max"]:
                    delays[port][each] = (direction, clock, float(value), reference)
            elif line.startswith("create_clock"):
                match = CLOCK.match(line)
                if match:
                    clocks[match.group(1)] = line
                elif "[get_ports" in line:
                    fail(f"unread line in {args.sdc}: {line}")
            elif line.startswith("set_clock_uncertainty"):
                match = UNCERTAINTY.match(line)
                if not match:
                    fail(f"unread line in {args.sdc}: {line}")
                uncertainty.append((match.group(3), line))
            elif DERATE.match(line):
                side, factor = DERATE.match(line).groups()
                derates[side] = factor
            elif line.startswith("set_case_analysis"):
                if not CASE.match(line):
                    fail(f"unread line in {args.sdc}: {line}")
                cases.append(line)

    if set(derates) != {"early", "late"}:
        fail(f"{args.sdc} has no early and late derate for every cell and net")

    # BUDGETS AT THE PINS
    # A reference register shifts an input's delay by its clock arrival, late for the latest input and
    # early for the earliest, and an output's the other way round.
    groups = defaultdict(list)
    for port, sides in sorted(delays.items()):
        base = base_name(port)
        if base not in budgets:
            continue
        direction, spec = budgets[base]
        if set(sides) != {"min", "max"}:
            fail(f"{port} lacks a min or a max delay")
        figures = []
        for side in ("min", "max"):
            sdc_direction, clock, value, reference = sides[side]
            if sdc_direction != direction:
                fail(f"{port} has an {sdc_direction} delay, the specification an {direction} budget")
            if clock not in clocks:
                fail(f"{port} counts from {clock}, which no port drives")
            early = late = 0.0
            if reference:
                if (reference, clock) not in arrivals:
                    fail(f"no arrival of {clock} at {reference}")
                early, late = arrivals[(reference, clock)]
            if direction == "input":
                at_pin = value + (late if side == "max" else early)
            else:
                at_pin = value - (early if side == "max" else late)
            figures += [clock, round(value, 1), round(early, 1), round(late, 1), round(at_pin, 1)]
        if figures[0] != figures[5]:
            fail(f"{port} has its min and max delays on different clocks")
        groups[(base, direction, tuple(spec), *figures[:5], *figures[6:])].append(port)
    missing = sorted(set(budgets) - {key[0] for key in groups})
    if missing:
        fail(f"no delays in {args.sdc} for the budgeted ports {', '.join(missing)}")

    with open(args.table_out, "w") as table:
        table.write("port\tbits\tdirection\tclock\tbudget_min_ns\tbudget_max_ns\tsdc_min_ps\tsdc_max_ps"
                    "\treference_early_ps\treference_late_ps\tpin_min_ps\tpin_max_ps\n")
        for key, ports in sorted(groups.items()):
            base, direction, spec, clock, min_value, early, late, pin_min, max_value, _, _, pin_max = key
            table.write(f"{base}\t{len(ports)}\t{direction}\t{clock}\t{spec[0]}\t{spec[1]}\t{min_value}\t"
                        f"{max_value}\t{early}\t{late}\t{pin_min}\t{pin_max}\n")

    used = {key[3] for key in groups}
    with open(args.sdc_out, "w") as sdc:
        sdc.write(f"# Port budgets of the tile at its pins at {args.corner.upper()}, in ps and fF, written by "
                  "flow/handoff/budgets.py\n# from constraints/tile_func.sdc as read on the routed tile.\n\n")
        sdc.write("# CLOCKS\n")
        for name in sorted(used):
            sdc.write(clocks[name] + "\n")
            for clock, line in uncertainty:
                if clock == name:
                    sdc.write(line + "\n")
        sdc.write("# The model's clock pins carry the tree, so the clocks must be propagated.\n")
        sdc.write("set_propagated_clock [all_clocks]\n\n# MODE\n")
        sdc.write("\n".join(cases) + "\n\n# DRIVERS AND LOADS\n")
        sdc.write(f"set_driving_cell -lib_cell {driver} -pin Y [all_inputs]\nset_load {load} [all_outputs]\n\n")
        sdc.write("# ON-CHIP VARIATION\n# The model's arcs carry the tile's delays without its derates, so they go on the model's cell.\n")
        for side in ("early", "late"):
            sdc.write(f"set_timing_derate -{side} -cell_delay {derates[side]} [get_lib_cells */{args.cell}]\n")
        sdc.write("\n")
        sdc.write("# PORTS\n")
        for key, ports in sorted(groups.items()):
            base, direction, clock, pin_min, pin_max = key[0], key[1], key[3], key[7], key[11]
            bits = sum(1 for port in delays if base_name(port) == base)
            names = base if ports == [base] else f"{base}[*]" if len(ports) == bits else " ".join(ports)
            for side, value in (("max", pin_max), ("min", pin_min)):
                sdc.write(f"set_{direction}_delay -clock {clock} -{side} {value} [get_ports {{{names}}}]\n")
    print(f"budgets.py: {sum(len(ports) for ports in groups.values())} ports in {len(groups)} groups at {args.corner.upper()}")


if __name__ == "__main__":
    main()
