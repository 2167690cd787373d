#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes a port table with one row's Liberty figure changed.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--row", required=True, metavar="'LEVEL KIND CORNER PIN CHECK'")
    parser.add_argument("--liberty", required=True, metavar="none|routed+PS|routed-PS")
    args = parser.parse_args()

    wanted = args.row.split()
    change = re.fullmatch(r"none|routed([-+]\d+(?:\.\d+)?)", args.liberty)
    if len(wanted) != 5 or not change:
        sys.exit("break_table: --row takes five words and --liberty none or routed+PS")
    lines = open(args.source).read().splitlines()
    header = next(line.split("\t") for line in lines if line and not line.startswith("#"))
    found = 0
    for number, line in enumerate(lines):
        fields = line.split("\t")
        if line.startswith("#") or len(fields) != len(header):
            continue
        row = dict(zip(header, fields))
        if [row["level"], row["kind"], row["corner"], row["pin"], row["check"]] != wanted:
            continue
        if change.group(1):
            row["liberty"] = f"{float(row['routed']) + float(change.group(1)):.3f}"
        else:
            row["liberty"] = "none"
        lines[number] = "\t".join(row[key] for key in header)
        found += 1
    if found != 1:
        sys.exit(f"break_table: {args.row} found {found} times in {args.source}")
    with open(args.target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
