#!/usr/bin/env python3
"""Writes the floorplan of a tile DEF with one slice moved east, so that the channel west of it widens."""

import argparse
import re
import sys

# Only what the floorplan targets read is kept: the outline, the rows, the slices and macros, and the pins.
# Standard cells, nets and the supply grid are left out to keep the case small, so the chains cannot be traced.
KEPT = re.compile(r"^\s*-\s+\S+\s+(dpd_slice|fake\w+)\s")
PLACE = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="source", required=True, help="a placed or routed tile DEF")
    parser.add_argument("--lef", required=True, help="the slice's LEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--slice", default="u_slice_3", help="the slice to move")
    parser.add_argument("--channel", type=float, default=20.0, help="channel west of the slice, in um")
    args = parser.parse_args()

    with open(args.lef) as handle:
        width = float(re.search(r"^MACRO\s+dpd_slice\b.*?SIZE\s+([\d.]+)", handle.read(), re.M | re.S).group(1))
    with open(args.source) as handle:
        lines = handle.read().splitlines()
    units = int(next(re.search(r"MICRONS\s+(\d+)", l).group(1) for l in lines if l.startswith("UNITS")))

    # SLICE POSITIONS
    slices = {}
    for line in lines:
        match = re.match(r"^\s*-\s+(\S+)\s+dpd_slice\s", line)
        if match:
            slices[match.group(1)] = int(PLACE.search(line).group(1))
    ordered = sorted(slices, key=slices.get)
    if args.slice not in ordered or ordered.index(args.slice) == 0:
        sys.exit(f"{args.slice} is not a slice with a neighbour to its west")
    west = ordered[ordered.index(args.slice) - 1]
    shift = slices[west] + round((width + args.channel) * units) - slices[args.slice]

    # SECTIONS
    kept, section = [], None
    for line in lines:
        words = line.split()
        if section is None and words and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            if section == "PINS":
                kept.append(line)
            elif section == "COMPONENTS":
                start = len(kept)
                kept.append(None)
            continue
        if section and line.startswith(f"END {section}"):
            if section == "NETS":
                kept += ["NETS 0 ;", "END NETS"]
            if section == "COMPONENTS":
                kept[start] = f"COMPONENTS {len(kept) - start - 1} ;"
            if section in ("COMPONENTS", "PINS"):
                kept.append(line)
            section = None
            continue
        if section in ("NETS", "SPECIALNETS"):
            continue
        if line.startswith("#"):
            continue
        if section == "COMPONENTS":
            if not KEPT.match(line):
                continue
            if re.match(rf"^\s*-\s+{re.escape(args.slice)}\s", line):
                line = PLACE.sub(lambda m: f"( {int(m.group(1)) + shift} {m.group(2)} )", line, count=1)
        kept.append(line)

    with open(args.out, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    print(f"{args.slice} moved {shift / units:.3f} um east, {args.channel} um from {west}")


if __name__ == "__main__":
    main()
