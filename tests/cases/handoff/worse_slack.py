#!/usr/bin/env python3
"""Writes a copy of a sign-off timing report with one path's setup slack made worse."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("out")
    parser.add_argument("--start", required=True, help="startpoint of the path")
    parser.add_argument("--by", type=float, required=True, help="ps")
    args = parser.parse_args()

    changed = None
    with open(args.report) as source, open(args.out, "w") as copy:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if changed is None and fields[:2] == ["slack", "max"] and fields[-1] == args.start:
                fields[4] = f"{float(fields[4]) - args.by / 1000:.6f}"
                changed = fields[5]
                line = "\t".join(fields) + "\n"
            copy.write(line)
    if changed is None:
        print(f"{args.report} has no path from {args.start}")
        return 1
    print(f"{args.out}: the slack from {args.start} to {changed} is {args.by:g} ps worse")
    return 0


if __name__ == "__main__":
    sys.exit(main())
