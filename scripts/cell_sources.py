#!/usr/bin/env python3
"""Breaks a level's placed cells and area down by what put them there, and counts repeaters by floorplan region."""

import argparse
import glob
import os
import re
import sys

# SOURCES
# Repair and tree steps name their cells after a fixed prefix. A cell that matches no rule and is not in the
# synthesized netlist stops the script, so that a new kind of cell is never counted under a wrong heading.
NAMED_SOURCES = [
    (r"spare_.*", "spare cells"),
    (r"hold\d+", "hold buffers"),
    (r"(rebuffer|split|remap)\d+|.*_clone\d*", "timing repair"),
    (r"load_slew\d+", "design repair: slew"),
    (r"max_cap\d+", "design repair: capacitance"),
    (r"fanout\d+", "design repair: fanout"),
    (r"(wire|max_length)\d+", "design repair: wire length"),
    (r"(input|output)\d+", "port buffers"),
    (r"clkbuf_.*|clkload\d+", "clock tree"),
    (r"scan_(enable|mode)_.*", "scan-enable and scan-mode trees"),
    (r"scan_lockup_latch_.*", "lockup latches"),
    (r"TAP_TAPCELL_ROW_.*|PHY_EDGE_ROW_.*", "taps and end caps"),
]
TIE_MASTERS = re.compile(r"^TIE(HI|LO)")
FILL_NAMES = re.compile(r"^FILLER_")
SCAN_FLOP = re.compile(r"^SDF")
REPEATERS = ("timing repair", "design repair: slew", "design repair: capacitance", "design repair: fanout",
             "design repair: wire length", "hold buffers")
ORDER = ["synthesized logic", "resizing of synthesized logic", "scan flop swap", "tie cells",
         "taps and end caps", "clock tree", "scan-enable and scan-mode trees", "lockup latches", "port buffers",
         "design repair: slew", "design repair: capacitance", "design repair: fanout", "design repair: wire length",
         "timing repair", "hold buffers"]
REGIONS = ["west column", "north strip", "south strip", "channels", "east column"]


class Fault(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                    continue
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    units = 1000
    die = None
    components = []
    with open(path) as design:
        inside = False
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name, master, x, y = match.groups()
                    components.append((clean(name), master, int(x) / units, int(y) / units))
                elif re.match(r"\s*-\s", line):
                    raise Fault(f"{path}: component without a place: {line.strip()}")
    if die is None or not components:
        raise Fault(f"{path}: no die area or no components")
    return die, components


def synthesized(path):
    names = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                names[clean(match.group(2))] = match.group(1)
    if not names:
        raise Fault(f"{path}: no instances")
    return names


def region_of(x, y, blocks, die):
    if not blocks:
        return "core"
    west = min(b[0] for b in blocks)
    east = max(b[2] for b in blocks)
    south = min(b[1] for b in blocks)
    north = max(b[3] for b in blocks)
    if x < west:
        return "west column"
    if x >= east:
        return "east column"
    if y >= north:
        return "north strip"
    if y < south:
        return "south strip"
    return "channels"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist of the same level")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", default="dpd_slice", help="master of the hardened blocks")
    parser.add_argument("--rst", help="write the table in reStructuredText here")
    args = parser.parse_args()

    try:
        lefs = []
        for pattern in args.lef:
            found = glob.glob(pattern)
            if not found:
                raise Fault(f"no LEF matches {pattern}")
            lefs += found
        sizes = lef_sizes(lefs)
        die, components = read_def(args.def_file)
        synth = synthesized(args.synth)

        blocks = []
        for name, master, x, y in components:
            if master == args.block:
                width, height = sizes[master]
                blocks.append((x, y, x + width, y + height))

        count = {key: 0 for key in ORDER + ["spare cells"]}
        area = {key: 0.0 for key in ORDER + ["spare cells"]}
        regions = REGIONS if blocks else ["core"]
        placed = {key: {region: 0 for region in regions} for key in REPEATERS}
        fill = [0, 0.0]
        for name, master, x, y in components:
            if master not in sizes:
                raise Fault(f"{name}: master {master} has no LEF")
            width, height = sizes[master]
            cell_area = width * height
            if master == args.block or master.startswith("fake"):
                continue
            if FILL_NAMES.match(name):
                fill[0] += 1
                fill[1] += cell_area
                continue
            if name in synth:
                source = "tie cells" if TIE_MASTERS.match(master) else "synthesized logic"
                original = synth[name]
                if original not in sizes:
                    raise Fault(f"{name}: synthesized master {original} has no LEF")
                original_area = sizes[original][0] * sizes[original][1]
                count[source] += 1
                area[source] += original_area
                delta = cell_area - original_area
                if SCAN_FLOP.match(master) and not SCAN_FLOP.match(original):
                    area["scan flop swap"] += delta
                    count["scan flop swap"] += 1
                elif master != original:
                    area["resizing of synthesized logic"] += delta
                    count["resizing of synthesized logic"] += 1
                continue
            if TIE_MASTERS.match(master) and not name.startswith("spare_"):
                source = "tie cells"
            else:
                source = next((label for pattern, label in NAMED_SOURCES if re.fullmatch(pattern, name)), None)
            if source is None:
                raise Fault(f"{name} ({master}): no source matches this name")
            count[source] += 1
            area[source] += cell_area
            if source in placed:
                placed[source][region_of(x + width / 2, y + height / 2, blocks, die)] += 1

        placed_names = {component[0] for component in components}
        missing_synth = sum(1 for name in synth if name not in placed_names)
    except (Fault, OSError) as error:
        print(f"cell sources: FAIL: {error}")
        return 1

    # Resizing and the scan swap change the area of cells already counted, so their rows hold no cells of their own.
    # Spares have a row only in a level that holds them.
    shown_keys = ORDER + (["spare cells"] if count["spare cells"] else [])
    cells = sum(count[key] for key in shown_keys if key not in ("resizing of synthesized logic", "scan flop swap"))
    total = sum(area.values())
    rows = []
    for key in shown_keys:
        shown = count[key]
        if key in ("resizing of synthesized logic", "scan flop swap"):
            shown = f"({shown} changed)"
        rows.append((key, shown, area[key], 100 * area[key] / total))
    print(f"cell sources of {os.path.basename(args.def_file)}: {cells} cells, {total:.1f} um2 "
          f"(fill and decap {fill[0]} cells, {fill[1]:.1f} um2, not counted)")
    print(f"  synthesized instances removed by the layout steps: {missing_synth}")
    for key, shown, value, share in rows:
        print(f"  {key:32s} {str(shown):>16s} {value:9.1f} um2 {share:5.1f}%")
    print("repeaters by region (count)")
    print("  " + " " * 28 + "".join(f"{region:>14s}" for region in regions))
    for key in REPEATERS:
        print(f"  {key:28s}" + "".join(f"{placed[key][region]:14d}" for region in regions))

    if args.rst:
        with open(args.rst, "w") as out:
            out.write(".. list-table::\n   :header-rows: 1\n\n   * - Source\n     - Cells\n     - Area (um2)\n"
                      "     - Share\n")
            for key, shown, value, share in rows:
                out.write(f"   * - {key}\n     - {shown}\n     - {value:.1f}\n     - {share:.1f}%\n")
            out.write(f"   * - total\n     - {cells}\n     - {total:.1f}\n     - 100%\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
