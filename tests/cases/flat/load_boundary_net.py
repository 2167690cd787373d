#!/usr/bin/env python3
"""Writes a copy of a SPEF in which one net gets a large extra capacitance to ground."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--net", default="env_out[0]", help="a port of the slice by default")
    parser.add_argument("--add-pf", type=float, default=2.0)
    args = parser.parse_args()

    names = {}
    lines = open(args.spef).read().split("\n")
    for line in lines:
        found = re.match(r"^(\*\d+)\s+(\S+)$", line)
        if found:
            names[found.group(2).replace("\\", "")] = found.group(1)
        elif line.startswith("*D_NET"):
            break
    key = names.get(args.net, args.net)

    state = "search"
    for index, line in enumerate(lines):
        words = line.split()
        if state == "search" and words[:2] == ["*D_NET", key]:
            lines[index] = f"*D_NET {key} {float(words[2]) + args.add_pf:.6g}"
            state = "net"
        elif state == "net" and words[:1] == ["*CAP"]:
            state = "caps"
        elif state == "caps" and len(words) == 3:
            lines[index] = f"{words[0]} {words[1]} {float(words[2]) + args.add_pf:.6g}"
            state = "done"
            break
        elif state == "caps" and words[:1] in (["*RES"], ["*END"]):
            break
    if state != "done":
        print(f"no net {args.net} with a ground capacitance in {args.spef}")
        return 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{args.out}: {args.net} ({key}) given {args.add_pf} pF more")
    return 0


if __name__ == "__main__":
    sys.exit(main())
