#!/usr/bin/env python3

import argparse
import re
import sys

OPENING = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]*)"')
TIMING_TYPE = re.compile(r'^\s*timing_type\s*:\s*"?(\w+)"?\s*;')


def timing_blocks(lines):
    """The first and last line of every timing group, with the pin that holds it, its related pins and type."""
    blocks, stack, current = [], [], None
    for number, line in enumerate(lines):
        opened = OPENING.match(line)
        if opened:
            stack.append(opened.groups())
            if opened.group(1) == "timing" and current is None:
                pin = next((name for group, name in reversed(stack) if group in ("pin", "bus")), None)
                current = {"start": number, "depth": len(stack), "pin": pin, "related": [], "type": ""}
        if current is not None:
            found = RELATED.match(line)
            if found:
                current["related"] += found.group(1).split()
            found = TIMING_TYPE.match(line)
            if found:
                current["type"] = found.group(1)
        for _ in range(line.count("{") - (1 if opened else 0)):
            stack.append(("", ""))
        for _ in range(line.count("}")):
            stack.pop()
        if current is not None and len(stack) < current["depth"]:
            blocks.append((current["start"], number, current["pin"], current["related"], current["type"]))
            current = None
    return blocks


def main():
    parser = argparse.ArgumentParser(description="Writes a Liberty view with one pin's arcs changed.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", required=True)
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--hold-optimistic", type=float, metavar="PS",
                        help="lower the pin's hold constraints by this much")
    change.add_argument("--drop-arcs", action="store_true", help="remove every timing group of the pin")
    args = parser.parse_args()

    lines = open(args.source).read().splitlines(keepends=True)
    blocks = timing_blocks(lines)
    chosen = [block for block in blocks if block[2] == args.pin or args.pin in block[3]]
    if args.hold_optimistic is not None:
        chosen = [block for block in chosen if block[2] == args.pin and block[4].startswith("hold")]
    if not chosen:
        sys.exit(f"{args.source}: no timing group of {args.pin} to change")

    dropped, changed = set(), 0
    for start, end, _, _, _ in chosen:
        if args.drop_arcs:
            dropped.update(range(start, end + 1))
            continue
        for number in range(start, end + 1):
            if "values" in lines[number] or lines[number].lstrip().startswith('"'):
                edited = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                                lambda value: f"{float(value.group(0)) - args.hold_optimistic:.2f}",
                                lines[number].replace("values", "\0"))
                lines[number] = edited.replace("\0", "values")
                changed += 1
    with open(args.target, "w") as handle:
        handle.writelines(line for number, line in enumerate(lines) if number not in dropped)
    print(f"{args.target}: {args.pin}: {len(chosen)} timing groups "
          f"{'removed' if args.drop_arcs else f'lowered by {args.hold_optimistic:g} ps in {changed} lines'}")


if __name__ == "__main__":
    main()
