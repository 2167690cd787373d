#!/usr/bin/env python3
"""Writes a copy of a LEF abstract with one pin left out."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--pin", required=True)
    args = parser.parse_args()

    lines = open(args.lef).read().split("\n")
    start = f"  PIN {args.pin}"
    if start not in lines:
        print(f"{args.lef} has no pin {args.pin}")
        return 1
    first = lines.index(start)
    last = lines.index(f"  END {args.pin}", first)
    del lines[first:last + 1]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{args.out}: pin {args.pin} left out ({last - first + 1} lines)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
