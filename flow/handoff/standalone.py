#!/usr/bin/env python3
"""Writes signed-off constraints with every port delay resolved against the clocks at the pins."""

import argparse
import re
import sys
from collections import defaultdict

PROCEDURES = "/opt/signoff/sdc.tcl"
SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
MEAN = re.compile(r"^(\s*)set (\w+) \[at_mean_arrival (\w+)\]\s*$")
DELAY = re.compile(r"^(\s*)set_(input|output)_delay \{\*\}\$(\w+)(?: -(max|min))? (-?[0-9.]+) (\S.*)$")
LEFT_OVER = re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b|(^|[\[;]\s*)source\s")
MODES = {"func": "functional", "shift": "scan shift"}


def fail(message):
    sys.exit(f"standalone.py: {message}")


def read_references(path):
    references = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            pin, clock, early, late = line.rstrip("\n").split("\t")
            references[clock].append((pin, float(early), float(late)))
    return references


# The timer adds a reference register's late arrival to a latest delay and its early arrival to an
# earliest one. It does so for outputs too, whose delays count back from the clock edge.
def at_pins(direction, side, value, early, late):
    arrival = late if side == "max" else early
    return value + arrival if direction == "input" else value - arrival


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--references", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--mode", required=True, choices=sorted(MODES))
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    references = read_references(args.references)
    corner = args.corner.upper()
    sourced = False
    clocks = {}
    lines = []
    with open(args.sdc) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = f"{args.sdc}:{number}"
            code = "" if line.lstrip().startswith("#") else line

            source = SOURCE.match(code)
            mean = MEAN.match(code)
            delay = DELAY.match(code)
            if source:
                if source.group(1) != PROCEDURES:
                    fail(f"{where} sources {source.group(1)}, which the hand-off does not carry")
                sourced = True
                lines += ["# Port budgets count from each clock's arrival at the register nearest its mean arrival. The",
                          f"# delays below are resolved at {corner}: a latest delay is its budget plus that register's late",
                          "# arrival for an input, less it for an output, and an earliest delay takes the early arrival the",
                          "# same way. The clocks are propagated, so the delays count from the clocks at the pins.",
                          "set_propagated_clock [all_clocks]"]
            elif mean:
                indent, variable, clock = mean.groups()
                if not sourced:
                    fail(f"{where} asks for {clock}'s mean arrival before {PROCEDURES} is sourced")
                found = references.get(clock, [])
                if len(found) != 1:
                    fail(f"{clock} has {len(found)} reference registers in {args.references}, not one")
                pin, early, late = found[0]
                clocks[variable] = (clock, early, late)
                lines.append(f"{indent}# {clock}: {pin}, {early:.4f} ps early, {late:.4f} ps late")
            elif delay:
                indent, direction, variable, side, value, targets = delay.groups()
                if variable not in clocks:
                    fail(f"{where} delays against ${variable}, which holds no mean arrival")
                clock, early, late = clocks[variable]
                for each in [side] if side else ["max", "min"]:
                    figure = at_pins(direction, each, float(value), early, late)
                    lines.append(f"{indent}set_{direction}_delay -clock {clock} -{each} {figure:.4f} {targets}")
            elif LEFT_OVER.search(code) or any(re.search(rf"\${variable}\b", code) for variable in clocks):
                fail(f"unread line {where}: {line}")
            elif sourced and code.lstrip().startswith("create_clock"):
                fail(f"{where} creates a clock after {PROCEDURES}, which the propagation above would miss")
            else:
                lines.append(line)

    used = {clock for clock, _, _ in clocks.values()}
    unused = sorted(set(references) - used)
    if unused:
        fail(f"{args.references} has reference registers of {', '.join(unused)}, which no line of {args.sdc} names")

    with open(args.out, "w") as sdc:
        sdc.write(f"# Constraints of {args.design} in the {MODES[args.mode]} mode at {corner}, written by "
                  f"flow/handoff/standalone.py\n# from {args.sdc} as the open timer read it on the routed netlist "
                  "and its parasitics.\n\n")
        sdc.write("\n".join(lines) + "\n")
    print(f"standalone.py: {args.out}, delays of {len(used)} clocks resolved at {corner}")


if __name__ == "__main__":
    main()
