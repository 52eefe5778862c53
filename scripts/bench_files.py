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
    parser = argparse.ArgumentParser(description="the tile bench's files as design.json names them, with the "
                                     "macros' simulation models and the RTL from another folder")
    parser.add_argument("--rtl", default="rtl")
    args = parser.parse_args()
    with open("design.json") as stream:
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
    for path in models + files + design["bench"]["files"]:
        print(os.path.abspath(path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
