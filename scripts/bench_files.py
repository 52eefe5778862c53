#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys


def modules(path):
    with open(path) as stream:
        return set(re.findall(r"^\s*module\s+(\w+)", stream.read(), re.M))


def main():
    parser = argparse.ArgumentParser(description="the tile bench's files as a design file names them, with the "
                                     "macros' simulation models and the RTL or the bench from other folders")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--tb", default="tb")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()
    with open(args.design) as stream:
        design = json.load(stream)
    models = sorted(glob.glob("models/*.sv")) + sorted(glob.glob("models/cells/*.sv"))
    taken = set().union(*(modules(path) for path in models))
    files = []
    for path in design["files"]:
        if path.startswith("rtl/"):
            path = os.path.join(args.rtl, path[len("rtl/"):])
        if not os.path.exists(path):
            print(f"bench_files: {path} is missing", file=sys.stderr)
            return 1
        if not modules(path) & taken:
            files.append(path)
    bench = [os.path.join(args.tb, path[len("tb/"):]) if path.startswith("tb/") else path
             for path in design["bench"]["files"]]
    for path in models + files + bench:
        print(os.path.abspath(path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
