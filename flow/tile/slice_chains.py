#!/usr/bin/env python3
"""Flop count of each scan chain of the stitched slice, traced from scan_in to scan_out.

Usage: slice_chains.py --netlist SLICE_NETLIST --out FILE
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
SCAN_FLOP = re.compile(r"^SDF[HL]")
REPEATER = re.compile(r"^(BUF|INV|HB)")


def loads_of(text):
    """The input pins on each net: {net: [(master, pins)]}, pins as {pin: net}."""
    loads = {}
    for master, _, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        pins = dict(PIN.findall(body))
        for pin in ("SI", "A"):
            if pin in pins:
                loads.setdefault(pins[pin], []).append((master, pin, pins))
    return loads


def next_flops(net, loads, end, seen):
    """Scan flops whose SI the net reaches through repeaters, and whether it reaches the end port."""
    if net == end:
        return [], True
    found = []
    reached = False
    for master, pin, pins in loads.get(net, []):
        if pin == "SI" and SCAN_FLOP.match(master):
            found.append(pins)
        elif pin == "A" and REPEATER.match(master) and "Y" in pins and pins["Y"] not in seen:
            seen.add(pins["Y"])
            more, ends = next_flops(pins["Y"], loads, end, seen)
            found += more
            reached |= ends
    return found, reached


def trace(chain, loads):
    net = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    flops = 0
    seen = {net}
    while True:
        found, reached = next_flops(net, loads, end, seen)
        if reached and not found:
            return flops
        if len(found) != 1:
            raise ValueError(f"chain {chain} forks or breaks after {flops} flops ({len(found)} scan inputs follow)")
        flops += 1
        net = found[0].get("QN", found[0].get("Q"))
        if net is None or net in seen:
            raise ValueError(f"chain {chain} stops at a flop without output after {flops} flops")
        seen.add(net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.netlist) as stream:
            text = stream.read()
    except OSError as error:
        print(f"slice_chains: {error}", file=sys.stderr)
        return 1
    width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.M)
    if not width:
        print(f"slice_chains: {args.netlist} has no scan_in bus", file=sys.stderr)
        return 1

    loads = loads_of(text)
    try:
        lengths = [trace(chain, loads) for chain in range(int(width.group(1)) + 1)]
    except ValueError as error:
        print(f"slice_chains: {args.netlist}: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as stream:
        stream.write("".join(f"{chain} {flops}\n" for chain, flops in enumerate(lengths)))
    print(f"slice_chains: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops in {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
