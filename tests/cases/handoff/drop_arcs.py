#!/usr/bin/env python3
"""Writes a copy of a Liberty view with the timing groups of one pin left out."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lib")
    parser.add_argument("out")
    parser.add_argument("--pin", required=True)
    args = parser.parse_args()

    lines = open(args.lib).read().split("\n")
    start = f'    pin("{args.pin}") {{'
    if start not in lines:
        print(f"{args.lib} has no pin {args.pin}")
        return 1
    first = lines.index(start)
    last = lines.index("    }", first)
    kept, depth, dropped = [], 0, 0
    for line in lines[first + 1:last]:
        if depth == 0 and line.strip() == "timing() {":
            depth, dropped = 1, dropped + 1
            continue
        if depth:
            depth += line.count("{") - line.count("}")
            continue
        kept.append(line)
    lines[first + 1:last] = kept
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{args.out}: {dropped} timing groups of {args.pin} left out")
    return 0 if dropped else 1


if __name__ == "__main__":
    sys.exit(main())
