#!/usr/bin/env python3

import argparse
import sys
from decimal import Decimal


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a LEF abstract with every shape of one pin moved.")
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--dx", type=Decimal, default=Decimal(0), help="um")
    parser.add_argument("--dy", type=Decimal, default=Decimal(0), help="um")
    args = parser.parse_args()

    lines = open(args.lef).read().split("\n")
    start = f"  PIN {args.pin}"
    if start not in lines:
        print(f"{args.lef} has no pin {args.pin}")
        return 1
    first = lines.index(start)
    last = lines.index(f"  END {args.pin}", first)
    moved = 0
    for index in range(first, last):
        words = lines[index].split()
        if words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (Decimal(word) for word in words[1:5])
            box = (x0 + args.dx, y0 + args.dy, x1 + args.dx, y1 + args.dy)
            lines[index] = "        RECT  " + " ".join(str(value) for value in box) + " ;"
            moved += 1
    if not moved:
        print(f"pin {args.pin} of {args.lef} has no RECT")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{args.out}: pin {args.pin} moved by {args.dx} {args.dy} um ({moved} RECT lines)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
