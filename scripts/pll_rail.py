#!/usr/bin/env python3
"""Static drop on the PLL's own rail (VDDPLL, VSSPLL) from the tile sign-off's ir analysis.

Usage: pll_rail.py --run RUN_DIR --lanes N [--supply-v 0.7]
The figures come from the run's report.json, or else from its ir/NET.voltage.csv files. The run's
configuration is the name in report.json, or else the folder's, as sign-off names its output folders.
"""
import argparse
import csv
import json
import os
import re
import sys

import lanes

LIMIT_PCT = 2.0
NETS = ["VDDPLL", "VSSPLL"]
GROUND = {"VSSPLL"}


class CannotRun(Exception):
    pass


def from_report(path):
    """Each net's drop in percent, from the items drop/NET of the ir check."""
    with open(path) as stream:
        report = json.load(stream)
    if "early" in report:
        raise CannotRun(f"{path} is an early run, which has no ir analysis")
    if "ir" in report.get("not_run", []):
        raise CannotRun(f"{path}: the ir check was not run")
    items = {item["name"]: item for item in report.get("checks", {}).get("ir", {}).get("items", [])}
    drops = {}
    for net in NETS:
        item = items.get(f"drop/{net}")
        if item is None:
            raise CannotRun(f"{path}: the ir check has no figure for {net}")
        match = re.match(r"([-+0-9.eE]+) %", item["text"])
        if item["status"] == "error" or not match:
            raise CannotRun(f"{path}: drop/{net} has no value ({item['text']})")
        drops[net] = (float(match.group(1)), item["text"].split("), ", 1)[-1])
    return drops


def from_voltages(folder, supply):
    """Each net's worst pin against its ideal level, in percent of the supply."""
    drops = {}
    for net in NETS:
        path = os.path.join(folder, f"{net}.voltage.csv")
        if not os.path.isfile(path):
            raise CannotRun(f"{path} is missing")
        ideal = 0.0 if net in GROUND else supply
        worst = None
        with open(path) as stream:
            for row in csv.DictReader(stream):
                if not row.get("Instance"):
                    continue
                drop = abs(float(row["Voltage"]) - ideal)
                if worst is None or drop > worst[0]:
                    worst = (drop, row["Instance"])
        if worst is None:
            raise CannotRun(f"{path} holds no pin voltages")
        drops[net] = (100.0 * worst[0] / supply, f"{worst[0] * 1e3:.3g} mV at {worst[1]}")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--supply-v", type=float, default=0.7,
                        help="supply of the corner that the ir analysis ran at (typical, 0.7 V)")
    args = parser.parse_args()

    report = os.path.join(args.run, "report.json")
    folder = os.path.join(args.run, "ir")
    print(f"measured: {args.run}")
    try:
        name = os.path.basename(os.path.normpath(args.run))
        if os.path.isfile(report):
            with open(report) as stream:
                name = json.load(stream).get("name") or name
        run_lanes, chain = lanes.configuration_lanes(name)
    except (lanes.LaneError, OSError, ValueError, KeyError) as error:
        print(f"FAIL  lanes: the lane count of {args.run} can't be read: {error}")
        return 1
    lanes.guard(run_lanes == args.lanes, f"{args.run} is a run of {name}, {run_lanes} triplet lanes ({chain}), "
                f"{args.lanes} built")
    try:
        if os.path.isfile(report):
            drops = from_report(report)
            print(f"pll_rail: from {report}")
        elif os.path.isdir(folder):
            drops = from_voltages(folder, args.supply_v)
            print(f"pll_rail: from {folder}, supply {args.supply_v:g} V")
        else:
            raise CannotRun(f"no whole tile sign-off run: {report} and {folder} are missing")
    except (CannotRun, OSError, ValueError, KeyError) as error:
        print(f"FAIL  pll_rail: {error}")
        return 1

    missed = 0
    for net in NETS:
        value, where = drops[net]
        print(f"FIGURE pll_rail_{net}_drop_pct {value:.3f}")
        verdict = "PASS" if value <= LIMIT_PCT else "FAIL"
        missed += verdict == "FAIL"
        print(f"{verdict}  pll_rail_{net}_drop_pct: {value:.3f}% (at most {LIMIT_PCT:g}), {where}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
