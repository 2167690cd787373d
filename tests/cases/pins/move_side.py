#!/usr/bin/env python3

import argparse
import sys
from decimal import Decimal, ROUND_HALF_EVEN

SIDES = ("north", "south", "east", "west")


def read(path):
    lines = open(path).read().splitlines()
    units = size = None
    for line in lines:
        words = line.split()
        if words[:1] == ["UNITS"]:
            units = int(words[1])
        elif words[:1] == ["MACRO"]:
            size = (Decimal(words[3]), Decimal(words[4]))
    return lines, units, size


def side_of(box, size):
    x0, y0, x1, y1 = box
    for side, touches in (("north", y1 >= size[1]), ("south", y0 <= 0), ("east", x1 >= size[0]), ("west", x0 <= 0)):
        if touches:
            return side
    return None


def moved(box, size, side, units):
    """The shape on another edge, at the same fraction of that edge, its width and depth kept."""
    x0, y0, x1, y1 = box
    old = side_of(box, size)
    along, depth = (x1 - x0, y1 - y0) if old in ("north", "south") else (y1 - y0, x1 - x0)
    start, length = (x0, size[0]) if old in ("north", "south") else (y0, size[1])
    grid = Decimal(1) / units
    if side in ("north", "south"):
        x = (start / length * size[0]).quantize(grid, ROUND_HALF_EVEN)
        return (x, size[1] - depth, x + along, size[1]) if side == "north" else (x, Decimal(0), x + along, depth)
    y = (start / length * size[1]).quantize(grid, ROUND_HALF_EVEN)
    return (size[0] - depth, y, size[0], y + along) if side == "east" else (Decimal(0), y, depth, y + along)


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a pin table with one pin moved to another side of "
                                                 "the die, or with the shapes of two pins exchanged.")
    parser.add_argument("table")
    parser.add_argument("out")
    parser.add_argument("--pin", help="the pin to move")
    parser.add_argument("--side", choices=SIDES, help="its new side")
    parser.add_argument("--swap", nargs=2, metavar="PIN", help="two pins whose shapes change places")
    args = parser.parse_args()
    if bool(args.swap) == bool(args.pin and args.side):
        print("give either --pin and --side, or --swap")
        return 1

    lines, units, size = read(args.table)
    shapes = {}
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            shapes.setdefault(words[1], []).append(index)
    names = args.swap or [args.pin]
    for name in names:
        if name not in shapes:
            print(f"{args.table} has no pin {name}")
            return 1

    if args.swap:
        first, second = (shapes[name] for name in args.swap)
        if len(first) != len(second):
            print(f"pins {' and '.join(args.swap)} have different numbers of shapes")
            return 1
        for one, other in zip(first, second):
            a, b = lines[one].split(), lines[other].split()
            lines[one], lines[other] = " ".join(a[:4] + b[4:]), " ".join(b[:4] + a[4:])
        note = f"pins {' and '.join(args.swap)} exchanged"
    else:
        for index in shapes[args.pin]:
            words = lines[index].split()
            box = tuple(Decimal(word) for word in words[5:9])
            if side_of(box, size) in (None, args.side):
                print(f"pin {args.pin} has a shape off the die edge or already on the {args.side} side")
                return 1
            lines[index] = " ".join(words[:5] + [str(value) for value in moved(box, size, args.side, units)])
        note = f"pin {args.pin} moved to the {args.side} side"

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.out}: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
