#!/usr/bin/env python3
"""Writes a copy of a SPEF in which one capacitance line of a net is cut short, as a broken write leaves it."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--net", type=int, default=100, help="the net, counted from the first")
    args = parser.parse_args()

    lines = open(args.spef).read().split("\n")
    nets = [index for index, line in enumerate(lines) if line.startswith("*D_NET")]
    if len(nets) <= args.net:
        print(f"{args.spef} has only {len(nets)} nets")
        return 1
    start = nets[args.net]
    caps = lines.index("*CAP", start) + 1
    lines[caps] = " ".join(lines[caps].split()[:2])
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{args.out}: line {caps + 1} of net {lines[start].split()[1]} cut to '{lines[caps]}'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
