#!/usr/bin/env python3
"""Outline and block sizes of dpd_slice and dpd_tile from the synthesized areas."""

import argparse
import gzip
import json
import os
import re
import sys

# TARGETS
SLICE_UTILIZATION = 0.58
TILE_UTILIZATION = 0.52
ASPECT = 1.6                 # tile width over height
ASPECT_TOLERANCE = 0.004     # of the ratio, for the grid steps
MAX_CHANNEL = 12.0

# GRID
SITE = 0.054
ROW = 0.27
X_STEP = 0.432               # 8 sites, 9 M5 tracks
Y_STEP = 2.16                # 8 rows, 45 M4 tracks

# PLAN
CHANNEL = 10.8               # between slices, repeaters for the M6 buses
EAST_COLUMN_MIN = 35.0
WEST_COLUMN = 6.912          # ch_* pins, input and broadcast registers
NORTH_SHARE = 0.6            # of the strip height, AHB slave and register bank
SLICE_MARGIN = 1.08          # die edge to core, pins only
TILE_MARGIN = 2.16
MACRO_HALO_X = 2.16          # pin side of a macro
MACRO_HALO_Y = 1.08

SLICE_MACROS = {"fakeram_256x64": 1, "fakeram_256x128": 1}
TILE_MACROS = {"fakeram_256x64": 2, "fakeregfile_128x64": 4}
HARD_BLOCKS = {"dpd_slice"}

SCAN_TWIN = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}
TAP_AREA = 0.108 * 0.27      # TAPCELL, also the end cap of every row piece
TAP_DISTANCE = 25.0


def fail(message):
    print(f"floorplan.py: {message}", file=sys.stderr)
    sys.exit(1)


def snap_up(value, step):
    return round(step * -(-round(value / step, 6) // 1), 4)


def snap_down(value, step):
    return round(step * (round(value / step, 6) // 1), 4)


def read_macro_sizes(lef_dir, names):
    sizes = {}
    for name in names:
        path = os.path.join(lef_dir, f"{name}.lef")
        if not os.path.exists(path):
            fail(f"no LEF for macro {name} in {lef_dir}")
        with open(path) as handle:
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
        if not match:
            fail(f"no SIZE in {path}")
        sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def read_area_report(path):
    """Cell lines of each module in a statistics report: {module: [(count, area, cell)]}."""
    if not os.path.exists(path):
        fail(f"no area report {path}")
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"\s*===\s*(.+?)\s*===", line)
            if header:
                current = header.group(1).lstrip("\\")
                modules[current] = []
                continue
            if current is None:
                continue
            cell = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
            if cell and cell.group(3) != "cells":
                modules[current].append((int(cell.group(1)), float(cell.group(2)),
                                         cell.group(3).lstrip("\\")))
    if not modules:
        fail(f"{path}: no module section found")
    return modules


def flatten(modules, top, macros, seen=()):
    """Standard-cell area, macro counts and register counts below one module."""
    if top not in modules:
        fail(f"module {top} is not in the area report")
    if top in seen:
        fail(f"module {top} instantiates itself")
    total = {"std_area": 0.0, "macros": {}, "registers": {}, "cells": 0}
    for count, area, cell in modules[top]:
        if cell in modules and cell != top:
            below = flatten(modules, cell, macros, seen + (top,))
            total["std_area"] += count * below["std_area"]
            total["cells"] += count * below["cells"]
            for key in ("macros", "registers"):
                for name, number in below[key].items():
                    total[key][name] = total[key].get(name, 0) + count * number
        elif cell in macros:
            total["macros"][cell] = total["macros"].get(cell, 0) + count
        elif cell in HARD_BLOCKS:
            continue
        else:
            total["std_area"] += area
            total["cells"] += count
            if re.match(r"(DFFHQN|DFFLQN)x\d_ASAP7_75t_\w+$", cell):
                total["registers"][cell] = total["registers"].get(cell, 0) + count
    return total


def flatten_report(path, top, macros):
    """A hierarchical report closes with the flat count of the whole design."""
    modules = read_area_report(path)
    if "design hierarchy" in modules:
        return flatten({"design hierarchy": modules["design hierarchy"]}, "design hierarchy", macros)
    return flatten(modules, top, macros)


def scan_area(registers, liberty):
    extra = 0.0
    for cell, count in registers.items():
        kind, drive, vt = re.match(r"(DFF[HL]QN)x(\d)_ASAP7_75t_(\w+)$", cell).groups()
        twin = f"{SCAN_TWIN[kind]}x{drive}_ASAP7_75t_{vt}"
        if cell not in liberty or twin not in liberty:
            fail(f"no Liberty area for {cell} or {twin}")
        extra += count * (liberty[twin] - liberty[cell])
    return extra


def rectangle_union(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def keepout(macro_boxes, core):
    grown = []
    for x0, y0, x1, y1 in macro_boxes:
        grown.append((max(core[0], x0 - MACRO_HALO_X), max(core[1], y0 - MACRO_HALO_Y),
                      min(core[2], x1 + MACRO_HALO_X), min(core[3], y1 + MACRO_HALO_Y)))
    return rectangle_union(grown) - sum((b[2] - b[0]) * (b[3] - b[1]) for b in macro_boxes)


def slice_macro_boxes(sizes, core):
    """Both macros flush with the core's north-west corner, the 256x64 on top."""
    boxes = []
    top = core[3]
    for name in ("fakeram_256x64", "fakeram_256x128"):
        width, height = sizes[name]
        boxes.append((core[0], top - height, core[0] + width, top))
        top -= height
    return boxes


def tile_macro_boxes(sizes, column_x, row_bottom, row_height):
    """Capture macros stacked in a column centred in the slice row height."""
    ram_w, ram_h = sizes["fakeram_256x64"]
    file_w, file_h = sizes["fakeregfile_128x64"]
    stack = 2 * ram_h + 2 * file_h
    y = row_bottom + (row_height - stack) / 2
    boxes = []
    for _ in range(2):
        boxes.append((column_x, y, column_x + ram_w, y + ram_h))
        y += ram_h
    for _ in range(2):
        boxes.append((column_x, y, column_x + file_w, y + file_h))
        boxes.append((column_x + file_w, y, column_x + 2 * file_w, y + file_h))
        y += file_h
    return boxes


def solve(slice_total, tile_total, sizes):
    slice_macro_area = sum(sizes[n][0] * sizes[n][1] * c for n, c in SLICE_MACROS.items())
    tile_macro_area = sum(sizes[n][0] * sizes[n][1] * c for n, c in TILE_MACROS.items())
    slice_cells = slice_total["std_area"] + slice_total["scan_area"] + slice_total.get("tap_area", 0.0)
    tile_cells = tile_total["std_area"] + tile_total["scan_area"] + tile_total.get("tap_area", 0.0)
    macro_column_h = sum(sizes[n][1] for n in SLICE_MACROS)

    # slice core area, keep-out from the macro column
    slice_free = (slice_cells + slice_macro_area) / SLICE_UTILIZATION
    column_w = max(sizes[n][0] for n in SLICE_MACROS)
    slice_keepout = MACRO_HALO_X * macro_column_h + (column_w + MACRO_HALO_X) * MACRO_HALO_Y
    slice_core_area = slice_free + slice_keepout

    # top area needed, keep-out from the capture macros
    probe = tile_macro_boxes(sizes, 100.0, 0.0, 400.0)
    tile_keepout = keepout(probe, (0.0, 0.0, 1000.0, 1000.0))
    tile_needed = (tile_cells + tile_macro_area) / TILE_UTILIZATION + tile_keepout

    columns = WEST_COLUMN + EAST_COLUMN_MIN

    def top_area(height):
        width = slice_core_area / (height - 2 * SLICE_MARGIN) + 2 * SLICE_MARGIN
        tile_w = columns + 4 * width + 3 * CHANNEL
        tile_h = tile_w / ASPECT
        core = (tile_w - 2 * TILE_MARGIN) * (tile_h - 2 * TILE_MARGIN)
        return core - 4 * width * height - 3 * CHANNEL * height, width, tile_w, tile_h

    # the top's free area falls as the slices grow taller
    low = macro_column_h + MACRO_HALO_Y + 2 * SLICE_MARGIN
    high = 2000.0
    if top_area(low)[0] < tile_needed:
        fail("no outline fits: even the lowest slice leaves the top too little area")
    for _ in range(200):
        middle = (low + high) / 2
        if top_area(middle)[0] > tile_needed:
            low = middle
        else:
            high = middle
    slice_h_exact = low
    _, slice_w_exact, tile_w_exact, tile_h_exact = top_area(slice_h_exact)

    # snap to the grids, the slice up so that its own target holds
    slice_h = snap_up(slice_h_exact, Y_STEP)
    slice_w = snap_up(slice_core_area / (slice_h - 2 * SLICE_MARGIN) + 2 * SLICE_MARGIN, X_STEP)
    # The south strip sets the slices' origin and stays on the coarse grid; the
    # north strip takes rows, and the pair nearest the top's target is kept.
    strips = tile_h_exact - slice_h
    best = None
    for south in (snap_down(strips * (1 - NORTH_SHARE), Y_STEP) + Y_STEP * k for k in range(0, 3)):
        for rows in range(-8, 9):
            north = round(snap_up(strips - south, ROW) + rows * ROW, 4)
            if north < Y_STEP or south < Y_STEP:
                continue
            tile_h = round(slice_h + north + south, 4)
            for step in range(-4, 5):
                tile_w = round(snap_up(tile_h * ASPECT, X_STEP) + step * X_STEP, 4)
                east = round(tile_w - WEST_COLUMN - 4 * slice_w - 3 * CHANNEL, 4)
                if east < EAST_COLUMN_MIN or abs(tile_w / tile_h - ASPECT) > ASPECT_TOLERANCE * ASPECT:
                    continue
                core_a = (tile_w - 2 * TILE_MARGIN) * (tile_h - 2 * TILE_MARGIN)
                free = core_a - 4 * slice_w * slice_h - 3 * CHANNEL * slice_h - tile_keepout
                miss = abs((tile_cells + tile_macro_area) / free - TILE_UTILIZATION)
                if best is None or miss < best[0]:
                    best = (miss, north, south, tile_h, tile_w, east)
    if best is None:
        fail(f"no strips on the grid give an east column of {EAST_COLUMN_MIN} um")
    _, north, south, tile_h, tile_w, east = best

    # figures as built
    slice_core = (SLICE_MARGIN, SLICE_MARGIN, slice_w - SLICE_MARGIN, slice_h - SLICE_MARGIN)
    slice_boxes = slice_macro_boxes(sizes, slice_core)
    slice_ko = keepout(slice_boxes, slice_core)
    slice_core_a = (slice_core[2] - slice_core[0]) * (slice_core[3] - slice_core[1])
    slice_util = (slice_cells + slice_macro_area) / (slice_core_a - slice_ko)

    tile_core = (TILE_MARGIN, TILE_MARGIN, tile_w - TILE_MARGIN, tile_h - TILE_MARGIN)
    origins = [(round(WEST_COLUMN + i * (slice_w + CHANNEL), 4), south) for i in range(4)]
    east_x0 = WEST_COLUMN + 4 * slice_w + 3 * CHANNEL
    column_x = snap_down(east_x0 + (east - 2 * sizes["fakeregfile_128x64"][0]) / 2, SITE)
    tile_boxes = tile_macro_boxes(sizes, column_x, south, slice_h)
    tile_ko = keepout(tile_boxes, tile_core)
    tile_core_a = (tile_core[2] - tile_core[0]) * (tile_core[3] - tile_core[1])
    blocked = 4 * slice_w * slice_h + 3 * CHANNEL * slice_h
    tile_util = (tile_cells + tile_macro_area) / (tile_core_a - blocked - tile_ko)

    return {
        "inputs": {
            "slice_std_area": round(slice_total["std_area"], 3),
            "slice_scan_area": round(slice_total["scan_area"], 3),
            "slice_cells": slice_total["cells"],
            "slice_registers": sum(slice_total["registers"].values()),
            "slice_macro_area": round(slice_macro_area, 3),
            "tile_std_area": round(tile_total["std_area"], 3),
            "tile_scan_area": round(tile_total["scan_area"], 3),
            "tile_cells": tile_total["cells"],
            "tile_registers": sum(tile_total["registers"].values()),
            "tile_macro_area": round(tile_macro_area, 3),
        },
        "exact": {
            "slice_height": round(slice_h_exact, 3),
            "slice_width": round(slice_w_exact, 3),
            "tile_width": round(tile_w_exact, 3),
            "tile_height": round(tile_h_exact, 3),
            "slice_core_area": round(slice_core_area, 3),
            "tile_area_needed": round(tile_needed, 3),
        },
        "dpd_slice": {
            "die": [0, 0, slice_w, slice_h],
            "core": [round(v, 4) for v in slice_core],
            "macro_halo": [MACRO_HALO_X, MACRO_HALO_Y],
            "keepout_area": round(slice_ko, 3),
            "utilization": round(slice_util, 4),
            "target_utilization": SLICE_UTILIZATION,
        },
        "dpd_tile": {
            "die": [0, 0, tile_w, tile_h],
            "core": [round(v, 4) for v in tile_core],
            "aspect": round(tile_w / tile_h, 4),
            "west_column": WEST_COLUMN,
            "east_column": east,
            "north_strip": north,
            "south_strip": south,
            "channel": CHANNEL,
            "slice_size": [slice_w, slice_h],
            "slice_origins": origins,
            "macro_column_x": column_x,
            "macro_halo": [MACRO_HALO_X, MACRO_HALO_Y],
            "keepout_area": round(tile_ko, 3),
            "utilization": round(tile_util, 4),
            "target_utilization": TILE_UTILIZATION,
        },
    }


def tap_area(plan, sizes):
    """Taps and end caps of the rows that the outline leaves, each row piece with two end caps."""
    def cells(pieces):
        return sum(rows * (2 + int(length // TAP_DISTANCE)) for length, rows in pieces)

    block, tile = plan["dpd_slice"], plan["dpd_tile"]
    core = block["core"]
    rows = (core[3] - core[1]) / ROW
    column = max(sizes[n][0] for n in SLICE_MACROS) + MACRO_HALO_X
    column_rows = sum(sizes[n][1] for n in SLICE_MACROS) / ROW
    slice_taps = cells([(core[2] - core[0], rows - column_rows), (core[2] - core[0] - column, column_rows)])

    core = tile["core"]
    slice_w, slice_h = tile["slice_size"]
    band = slice_h / ROW
    strips = (tile["north_strip"] + tile["south_strip"] - 2 * TILE_MARGIN - 2 * MACRO_HALO_Y) / ROW
    stack = (2 * sizes["fakeram_256x64"][1] + 2 * sizes["fakeregfile_128x64"][1]) / ROW
    west = tile["west_column"] - TILE_MARGIN - MACRO_HALO_X
    channel = tile["channel"] - 2 * MACRO_HALO_X
    east = tile["east_column"] - TILE_MARGIN - MACRO_HALO_X
    pieces = [(core[2] - core[0], strips), (west, band), (channel, 3 * band), (east, band - stack),
              (east / 2, 2 * stack)]
    return slice_taps * TAP_AREA, cells(pieces) * TAP_AREA


def print_derivation(plan):
    given, exact, block, tile = plan["inputs"], plan["exact"], plan["dpd_slice"], plan["dpd_tile"]
    print("SLICE")
    print(f"  cells {given['slice_cells']}, standard-cell area {given['slice_std_area']:.1f} um2, "
          f"scan flops add {given['slice_scan_area']:.1f} um2 ({given['slice_registers']} registers)")
    print(f"  taps and end caps {given['slice_tap_area']:.1f} um2, macros {given['slice_macro_area']:.1f} um2")
    print(f"  at {SLICE_UTILIZATION:.0%} the core less keep-outs is ({given['slice_std_area']:.1f} + "
          f"{given['slice_scan_area']:.1f} + {given['slice_tap_area']:.1f} + {given['slice_macro_area']:.1f}) / "
          f"{SLICE_UTILIZATION}, and the core {exact['slice_core_area']:.1f} um2 with the keep-out")
    print("TILE")
    print(f"  cells {given['tile_cells']}, standard-cell area {given['tile_std_area']:.1f} um2, "
          f"scan flops add {given['tile_scan_area']:.1f} um2, taps and end caps {given['tile_tap_area']:.1f} um2, "
          f"macros {given['tile_macro_area']:.1f} um2")
    print(f"  at {TILE_UTILIZATION:.0%} the top needs {exact['tile_area_needed']:.1f} um2 outside "
          "the slices and channels, keep-outs included")
    print("OUTLINE")
    print(f"  W = {ASPECT} H, H = h + north + south, "
          f"W = {WEST_COLUMN} + 4 w + 3 x {CHANNEL} + east (east >= {EAST_COLUMN_MIN})")
    print(f"  w h = slice core area with margins; W H - 4 w h - 3 x {CHANNEL} h = top area")
    print(f"  exact: h = {exact['slice_height']:.2f}, w = {exact['slice_width']:.2f}, "
          f"W = {exact['tile_width']:.2f}, H = {exact['tile_height']:.2f} um")
    print(f"  on the grid: slice {block['die'][2]} x {block['die'][3]} um, "
          f"tile {tile['die'][2]} x {tile['die'][3]} um (W/H {tile['aspect']})")
    print(f"  west {tile['west_column']}, east {tile['east_column']}, north {tile['north_strip']}, "
          f"south {tile['south_strip']}, channels {tile['channel']} um")
    print(f"  utilization: slice {block['utilization']:.2%} (keep-out {block['keepout_area']:.1f} um2), "
          f"top {tile['utilization']:.2%} (keep-out {tile['keepout_area']:.1f} um2)")


def write_make(path, level, plan):
    block = plan[level]
    with open(path, "w") as handle:
        handle.write(f"export DIE_AREA = {' '.join(str(v) for v in block['die'])}\n")
        handle.write(f"export CORE_AREA = {' '.join(str(v) for v in block['core'])}\n")
        handle.write(f"export MACRO_ROWS_HALO_X = {MACRO_HALO_X}\n")
        handle.write(f"export MACRO_ROWS_HALO_Y = {MACRO_HALO_Y}\n")
        if level == "dpd_tile":
            origins = " ".join(f"{x} {y}" for x, y in block["slice_origins"])
            handle.write(f"export SLICE_ORIGINS = {origins}\n")
            handle.write(f"export CAPTURE_COLUMN_X = {block['macro_column_x']}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--tile-report", help="the tile's area report; the planned share if absent")
    parser.add_argument("--tile-cells", type=int, default=16000,
                        help="planned top cells while the tile has no report")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="sequential libraries")
    parser.add_argument("--out", required=True, help="folder for the make includes and plan.json")
    args = parser.parse_args()

    macro_names = set(SLICE_MACROS) | set(TILE_MACROS)
    sizes = read_macro_sizes(args.lef_dir, macro_names)
    liberty = read_liberty_areas(args.liberty)

    slice_total = flatten_report(args.slice_report, "dpd_slice", macro_names)
    for name, count in SLICE_MACROS.items():
        if slice_total["macros"].get(name, 0) != count:
            fail(f"dpd_slice has {slice_total['macros'].get(name, 0)} {name}, the plan {count}")
    slice_total["scan_area"] = scan_area(slice_total["registers"], liberty)

    if args.tile_report:
        tile_total = flatten_report(args.tile_report, "dpd_tile", macro_names)
        for name, count in TILE_MACROS.items():
            if tile_total["macros"].get(name, 0) != count:
                fail(f"dpd_tile has {tile_total['macros'].get(name, 0)} {name}, the plan {count}")
        tile_total["scan_area"] = scan_area(tile_total["registers"], liberty)
    else:
        # Scale the slice's mix of cells to the planned top count until the tile is synthesized.
        share = args.tile_cells / slice_total["cells"]
        tile_total = {"std_area": slice_total["std_area"] * share,
                      "scan_area": slice_total["scan_area"] * share,
                      "cells": args.tile_cells,
                      "registers": {k: round(v * share) for k, v in slice_total["registers"].items()}}
        print(f"note: no tile report, top taken as {args.tile_cells} cells of the slice's mix")

    # The rows that the outline leaves take taps and end caps: size once without
    # them, count them on that outline, and size again.
    plan = solve(slice_total, tile_total, sizes)
    slice_total["tap_area"], tile_total["tap_area"] = tap_area(plan, sizes)
    plan = solve(slice_total, tile_total, sizes)
    plan["inputs"]["slice_tap_area"] = round(slice_total["tap_area"], 3)
    plan["inputs"]["tile_tap_area"] = round(tile_total["tap_area"], 3)
    if not args.tile_report:
        plan["inputs"]["tile_estimated"] = True
    print_derivation(plan)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "plan.json"), "w") as handle:
        json.dump(plan, handle, indent=2)
    for level in ("dpd_slice", "dpd_tile"):
        write_make(os.path.join(args.out, f"{level}.mk"), level, plan)


if __name__ == "__main__":
    main()
