#!/usr/bin/env python3
"""Outline and block sizes of dpd_slice and dpd_tile from the synthesized areas."""

import argparse
import gzip
import json
import math
import os
import re
import sys
import tomllib

# TARGETS
SLICE_UTILIZATION = 0.58
TILE_UTILIZATION = 0.52
ASPECT = 1.6                 # tile width over height
ASPECT_TOLERANCE = 0.004     # of the ratio, for the grid steps
MAX_CHANNEL = 12.0
UTILIZATION_BAND = 0.01      # either side of each target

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
# Die edge to slice edge. The north strip's control logic and first pass-through
# stage, about 420 um2 with scan, take ten rows at the top's target in a tile
# some 310 um wide.
STRIP_MIN = {"south": 4.32, "north": 5.94}
SLICE_MARGIN = 1.08          # die edge to core, pins only
TILE_MARGIN = 2.16
MACRO_HALO_X = 2.16          # pin side of a macro
MACRO_HALO_Y = 1.08
# The register files' west pins route clean where the column stands as in the released tile against the top's
# 2.16-um M5 supply straps (x = 296.46 um); 1.5 um further from a strap they were hemmed in (D0's first tiles).
STRAP_PITCH = 2.16
COLUMN_PHASE = 0.54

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


def built_macro_boxes(sizes, column_x, row_bottom, row_height):
    """The capture column as the tile's floorplan script places it: a halo between stacked macros and the register
    files of a pair 0.1 um apart, rounded up to whole sites."""
    ram_w, ram_h = sizes["fakeram_256x64"]
    file_w, file_h = sizes["fakeregfile_128x64"]
    pair_step = math.ceil(round((file_w + 0.1) / SITE, 6)) * SITE
    stack = 2 * ram_h + 2 * file_h + 3 * MACRO_HALO_Y
    y = row_bottom + (row_height - stack) / 2
    boxes = []
    for _ in range(2):
        boxes.append((column_x, y, column_x + ram_w, y + ram_h))
        y += ram_h + MACRO_HALO_Y
    for _ in range(2):
        boxes.append((column_x, y, column_x + file_w, y + file_h))
        boxes.append((column_x + pair_step, y, column_x + pair_step + file_w, y + file_h))
        y += file_h + MACRO_HALO_Y
    return boxes


class NoOutline(Exception):
    pass


def macro_areas(sizes):
    slice_macro_area = sum(sizes[n][0] * sizes[n][1] * c for n, c in SLICE_MACROS.items())
    tile_macro_area = sum(sizes[n][0] * sizes[n][1] * c for n, c in TILE_MACROS.items())
    return slice_macro_area, tile_macro_area


def cell_area(total, taps):
    return total["std_area"] + total["scan_area"] + taps + total.get("spare_area", 0.0)


def exact_outline(slice_cells, tile_cells, sizes, channel):
    """Slice and tile that meet both targets exactly, off the grids."""
    slice_macro_area, tile_macro_area = macro_areas(sizes)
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
        tile_w = columns + 4 * width + 3 * channel
        tile_h = tile_w / ASPECT
        core = (tile_w - 2 * TILE_MARGIN) * (tile_h - 2 * TILE_MARGIN)
        return core - 4 * width * height - 3 * channel * height, width, tile_w, tile_h

    # the top's free area falls as the slices grow taller
    low = macro_column_h + MACRO_HALO_Y + 2 * SLICE_MARGIN
    high = 2000.0
    if top_area(low)[0] < tile_needed:
        raise NoOutline("no outline fits: even the lowest slice leaves the top too little area")
    for _ in range(200):
        middle = (low + high) / 2
        if top_area(middle)[0] > tile_needed:
            low = middle
        else:
            high = middle
    _, slice_w, tile_w, tile_h = top_area(low)
    return {"slice_height": low, "slice_width": slice_w, "tile_width": tile_w, "tile_height": tile_h,
            "slice_core_area": slice_core_area, "tile_area_needed": tile_needed, "tile_keepout": tile_keepout}


def slice_figures(sizes, slice_w, slice_h):
    """The slice's entry of the plan without its utilization, and the core area left for cells."""
    core = (SLICE_MARGIN, SLICE_MARGIN, slice_w - SLICE_MARGIN, slice_h - SLICE_MARGIN)
    ko = keepout(slice_macro_boxes(sizes, core), core)
    core_a = (core[2] - core[0]) * (core[3] - core[1])
    block = {
        "die": [0, 0, slice_w, slice_h],
        "core": [round(v, 4) for v in core],
        "macro_halo": [MACRO_HALO_X, MACRO_HALO_Y],
        "keepout_area": round(ko, 3),
    }
    return block, core_a - ko


def tile_figures(sizes, channel, slice_w, slice_h, tile_w, tile_h, north, south, east, built=False):
    """The tile's entry of the plan without its utilization, and the top's area left for cells. The search counts
    the capture column's keep-out as built; the released derivation keeps its plain stack."""
    core = (TILE_MARGIN, TILE_MARGIN, tile_w - TILE_MARGIN, tile_h - TILE_MARGIN)
    origins = [(round(WEST_COLUMN + i * (slice_w + channel), 4), south) for i in range(4)]
    east_x0 = WEST_COLUMN + 4 * slice_w + 3 * channel
    column_x = snap_down(east_x0 + (east - 2 * sizes["fakeregfile_128x64"][0]) / 2, SITE)
    if built:
        column_x = round(column_x - (column_x - COLUMN_PHASE) % STRAP_PITCH, 4)
    boxes = (built_macro_boxes if built else tile_macro_boxes)(sizes, column_x, south, slice_h)
    ko = keepout(boxes, core)
    core_a = (core[2] - core[0]) * (core[3] - core[1])
    blocked = 4 * slice_w * slice_h + 3 * channel * slice_h
    block = {
        "die": [0, 0, tile_w, tile_h],
        "core": [round(v, 4) for v in core],
        "aspect": round(tile_w / tile_h, 4),
        "west_column": WEST_COLUMN,
        "east_column": east,
        "north_strip": north,
        "south_strip": south,
        "channel": channel,
        "slice_size": [slice_w, slice_h],
        "slice_origins": origins,
        "macro_column_x": column_x,
        "macro_halo": [MACRO_HALO_X, MACRO_HALO_Y],
        "keepout_area": round(ko, 3),
    }
    return block, core_a - blocked - ko


def input_figures(slice_total, tile_total, sizes):
    slice_macro_area, tile_macro_area = macro_areas(sizes)
    return {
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
    }


def exact_figures(exact):
    return {key: round(exact[key], 3) for key in ("slice_height", "slice_width", "tile_width", "tile_height",
                                                  "slice_core_area", "tile_area_needed")}


def solve(slice_total, tile_total, sizes, channel):
    slice_macro_area, tile_macro_area = macro_areas(sizes)
    slice_cells = cell_area(slice_total, slice_total.get("tap_area", 0.0))
    tile_cells = cell_area(tile_total, tile_total.get("tap_area", 0.0))
    try:
        exact = exact_outline(slice_cells, tile_cells, sizes, channel)
    except NoOutline as error:
        fail(str(error))
    tile_keepout = exact["tile_keepout"]

    # snap to the grids, the slice up so that its own target holds
    slice_h = snap_up(exact["slice_height"], Y_STEP)
    slice_w = snap_up(exact["slice_core_area"] / (slice_h - 2 * SLICE_MARGIN) + 2 * SLICE_MARGIN, X_STEP)
    # The south strip sets the slices' origin and stays on the coarse grid; the
    # north strip takes rows, and the pair nearest the top's target is kept.
    strips = exact["tile_height"] - slice_h
    best = None
    for south in (snap_down(strips * (1 - NORTH_SHARE), Y_STEP) + Y_STEP * k for k in range(0, 3)):
        for rows in range(-8, 9):
            north = round(snap_up(strips - south, ROW) + rows * ROW, 4)
            if north < Y_STEP or south < Y_STEP:
                continue
            tile_h = round(slice_h + north + south, 4)
            for step in range(-4, 5):
                tile_w = round(snap_up(tile_h * ASPECT, X_STEP) + step * X_STEP, 4)
                east = round(tile_w - WEST_COLUMN - 4 * slice_w - 3 * channel, 4)
                if east < EAST_COLUMN_MIN or abs(tile_w / tile_h - ASPECT) > ASPECT_TOLERANCE * ASPECT:
                    continue
                core_a = (tile_w - 2 * TILE_MARGIN) * (tile_h - 2 * TILE_MARGIN)
                free = core_a - 4 * slice_w * slice_h - 3 * channel * slice_h - tile_keepout
                miss = abs((tile_cells + tile_macro_area) / free - TILE_UTILIZATION)
                if best is None or miss < best[0]:
                    best = (miss, north, south, tile_h, tile_w, east)
    if best is None:
        fail(f"no strips on the grid give an east column of {EAST_COLUMN_MIN} um")
    _, north, south, tile_h, tile_w, east = best

    # figures as built
    slice_block, slice_free = slice_figures(sizes, slice_w, slice_h)
    slice_block["utilization"] = round((slice_cells + slice_macro_area) / slice_free, 4)
    slice_block["target_utilization"] = SLICE_UTILIZATION
    tile_block, tile_free = tile_figures(sizes, channel, slice_w, slice_h, tile_w, tile_h, north, south, east)
    tile_block["utilization"] = round((tile_cells + tile_macro_area) / tile_free, 4)
    tile_block["target_utilization"] = TILE_UTILIZATION
    return {"inputs": input_figures(slice_total, tile_total, sizes), "exact": exact_figures(exact),
            "dpd_slice": slice_block, "dpd_tile": tile_block}


def row_cells(pieces):
    return sum(rows * (2 + int(length // TAP_DISTANCE)) for length, rows in pieces)


def slice_tap_area(core, sizes):
    """Taps and end caps of the slice's rows, each row piece with two end caps."""
    rows = (core[3] - core[1]) / ROW
    column = max(sizes[n][0] for n in SLICE_MACROS) + MACRO_HALO_X
    column_rows = sum(sizes[n][1] for n in SLICE_MACROS) / ROW
    return row_cells([(core[2] - core[0], rows - column_rows), (core[2] - core[0] - column, column_rows)]) * TAP_AREA


def tile_tap_area(tile, sizes):
    """Taps and end caps of the rows that the slices leave to the top."""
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
    return row_cells(pieces) * TAP_AREA


def tap_area(plan, sizes):
    return slice_tap_area(plan["dpd_slice"]["core"], sizes), tile_tap_area(plan["dpd_tile"], sizes)


# OUTLINE SEARCH
# Every slice on the grids whose utilization lies in the band, and around each
# of them every tile of 1.6:1 on the grids up to the height that the tile's
# goal allows. Taps and end caps are counted on each candidate's own rows.
RULE = ("the smallest tile die, then the smallest slice die, then the least sum of the two utilizations' "
        "distances from their targets, then the lower slice, the thinner south strip and the narrower tile")
TESTS = (("strip_min", "strips below their minimums"),
         ("east_column", f"east column under {EAST_COLUMN_MIN:g} um"),
         ("tile_band", f"top outside {TILE_UTILIZATION:.0%} +- {UTILIZATION_BAND * 100:.0f}"),
         ("tile_goal", "tile die over its goal"),
         ("slice_goal", "slice die over its goal"))


def grid(low, high, step):
    first = int(-(-round(low / step, 6) // 1))
    last = int(round(high / step, 6) // 1)
    return [round(k * step, 4) for k in range(first, last + 1)]


def in_band(utilization, target):
    return abs(utilization - target) <= UTILIZATION_BAND + 1e-9


def band_miss(utilization, target):
    return max(0.0, abs(utilization - target) - UTILIZATION_BAND) * 100


def over_goal(area, goal):
    return max(0.0, area - goal) / goal * 100


def outline_text(candidate):
    return (f"slice {candidate['slice_w']} x {candidate['slice_h']} um ({candidate['slice_area']:.1f} um2, "
            f"{candidate['slice_util']:.2%}), tile {candidate['tile_w']} x {candidate['tile_h']} um "
            f"({candidate['tile_area']:.1f} um2, top {candidate['tile_util']:.2%}), south {candidate['south']}, "
            f"north {candidate['north']}, east {candidate['east']}")


def candidate_misses(candidate, strip_min, goals):
    """The tests that an outline misses, in the order of TESTS."""
    misses = []
    for side in ("south", "north"):
        if candidate[side] < strip_min[side]:
            misses.append(("strip_min", f"{side} strip {candidate[side]} um below its minimum of {strip_min[side]}"))
    if candidate["east"] < EAST_COLUMN_MIN:
        misses.append(("east_column", f"east column {candidate['east']} um under {EAST_COLUMN_MIN:g}"))
    if not in_band(candidate["tile_util"], TILE_UTILIZATION):
        misses.append(("tile_band", f"top {candidate['tile_util']:.2%} outside {TILE_UTILIZATION:.0%} +- "
                                    f"{UTILIZATION_BAND * 100:.0f}"))
    for level, key in (("tile", "tile_goal"), ("slice", "slice_goal")):
        area, goal = candidate[f"{level}_area"], goals[f"dpd_{level}"]
        if area > goal:
            misses.append((key, f"{level} die {area - goal:.1f} um2 ({over_goal(area, goal):.2f}%) over its goal "
                                f"of {goal:g}"))
    return misses


def search(slice_total, tile_total, sizes, channel, strip_min, goals):
    slice_macro_area, tile_macro_area = macro_areas(sizes)
    column_h = sum(sizes[n][1] for n in SLICE_MACROS)
    column_w = max(sizes[n][0] for n in SLICE_MACROS)
    fixed = WEST_COLUMN + 3 * channel
    tallest = math.sqrt(goals["dpd_tile"] / (ASPECT * (1 - ASPECT_TOLERANCE)))
    widest = math.sqrt(goals["dpd_tile"] * ASPECT * (1 + ASPECT_TOLERANCE))
    # A strip holds at least one row between the core margin and the slices' halo.
    lowest_strip = TILE_MARGIN + MACRO_HALO_Y + ROW
    first_south = snap_up(lowest_strip, Y_STEP)
    first_north = snap_up(lowest_strip, ROW)
    heights = grid(column_h + MACRO_HALO_Y + 2 * SLICE_MARGIN, tallest - first_south - first_north, Y_STEP)
    widths = grid(column_w + MACRO_HALO_X + 2 * SLICE_MARGIN, (widest - fixed - EAST_COLUMN_MIN) / 4, X_STEP)
    counts = {"slices": 0, "slices_outside_band": 0, "slices_in_band": 0, "tiles": 0,
              "excluded": {key: 0 for key, _ in TESTS}, "qualifying": 0}

    # SLICES
    slices = []
    for slice_h in heights:
        for slice_w in widths:
            counts["slices"] += 1
            block, free = slice_figures(sizes, slice_w, slice_h)
            taps = slice_tap_area(block["core"], sizes)
            util = (cell_area(slice_total, taps) + slice_macro_area) / free
            if not in_band(util, SLICE_UTILIZATION):
                counts["slices_outside_band"] += 1
                continue
            slices.append({"slice_w": slice_w, "slice_h": slice_h, "slice_area": round(slice_w * slice_h, 6),
                           "slice_util": util, "slice_free": free, "slice_taps": taps, "slice_block": block})
    counts["slices_in_band"] = len(slices)

    # TILES AROUND EACH SLICE IN THE BAND
    qualifying, nearest = [], {}
    for piece in slices:
        slice_w, slice_h = piece["slice_w"], piece["slice_h"]
        for south in grid(first_south, tallest - slice_h - first_north, Y_STEP):
            for north in grid(first_north, tallest - slice_h - south, ROW):
                tile_h = round(slice_h + south + north, 4)
                for tile_w in grid(ASPECT * (1 - ASPECT_TOLERANCE) * tile_h,
                                   ASPECT * (1 + ASPECT_TOLERANCE) * tile_h, X_STEP):
                    if abs(tile_w / tile_h - ASPECT) > ASPECT_TOLERANCE * ASPECT:
                        continue
                    counts["tiles"] += 1
                    east = round(tile_w - fixed - 4 * slice_w, 4)
                    block, free = tile_figures(sizes, channel, slice_w, slice_h, tile_w, tile_h, north, south, east,
                                               built=True)
                    taps = tile_tap_area(block, sizes)
                    util = (cell_area(tile_total, taps) + tile_macro_area) / free
                    candidate = dict(piece, tile_w=tile_w, tile_h=tile_h, south=south, north=north, east=east,
                                     tile_area=round(tile_w * tile_h, 6), tile_util=util, tile_free=free,
                                     tile_taps=taps, tile_block=block)
                    misses = candidate_misses(candidate, strip_min, goals)
                    if not misses:
                        counts["qualifying"] += 1
                        candidate["key"] = (candidate["tile_area"], candidate["slice_area"],
                                            round(abs(candidate["slice_util"] - SLICE_UTILIZATION)
                                                  + abs(util - TILE_UTILIZATION), 9),
                                            slice_h, south, north, tile_w)
                        qualifying.append(candidate)
                        continue
                    counts["excluded"][misses[0][0]] += 1
                    candidate["misses"] = [text for _, text in misses]
                    # Outlines that keep their strips and east column come first.
                    candidate["score"] = (sum(key in ("strip_min", "east_column") for key, _ in misses),
                                          band_miss(util, TILE_UTILIZATION)
                                          + over_goal(candidate["tile_area"], goals["dpd_tile"])
                                          + over_goal(candidate["slice_area"], goals["dpd_slice"]),
                                          candidate["tile_area"], tile_h, south, tile_w)
                    place = (slice_w, slice_h)
                    if place not in nearest or candidate["score"] < nearest[place]["score"]:
                        nearest[place] = candidate

    if not qualifying:
        fail("\n".join(search_failure(slices, nearest, counts, goals["dpd_slice"], strip_min)))
    qualifying.sort(key=lambda candidate: candidate["key"])
    domain = {"slice_heights": [heights[0], heights[-1]] if heights else [],
              "slice_widths": [widths[0], widths[-1]] if widths else [],
              "tile_height_max": round(tallest, 3)}
    return qualifying[0], qualifying[1] if len(qualifying) > 1 else None, {"domain": domain, "counts": counts}


def search_failure(slices, nearest, counts, slice_goal, strip_min):
    lines = ["no outline qualifies"]
    if not slices:
        lines.append(f"  no slice outline lies within one point of {SLICE_UTILIZATION:.0%} "
                     f"({counts['slices']} tried)")
        return lines
    smallest = min(slices, key=lambda piece: (piece["slice_area"], piece["slice_h"]))
    if smallest["slice_area"] > slice_goal:
        lines.append(f"  no slice outline within one point of {SLICE_UTILIZATION:.0%} meets the slice goal of "
                     f"{slice_goal:g} um2: the smallest in the band is {smallest['slice_w']} x "
                     f"{smallest['slice_h']} um, {smallest['slice_area']:.1f} um2 at {smallest['slice_util']:.2%}")
    excluded = counts["excluded"]
    lines.append(f"  {counts['slices']} slice outlines tried, {counts['slices_in_band']} in the band; "
                 f"{counts['tiles']} tile outlines tried around them, excluded by the first test missed: "
                 + ", ".join(f"{text} {excluded[key]}" for key, text in TESTS))
    lines.append(f"  strip minimums: south {strip_min['south']}, north {strip_min['north']} um")
    ranked = sorted(nearest.values(), key=lambda candidate: candidate["score"])[:3]
    if not ranked:
        lines.append("  no tile outline fits around the slices in the band")
        return lines
    lines.append("  nearest, one for each slice: those that keep their strips and east column first, then by the "
                 "sum of utilization points outside the band and percent of die area over the goals")
    for candidate in ranked:
        lines.append(f"    {outline_text(candidate)}: " + "; ".join(candidate["misses"]))
    return lines


def pick_reason(pick, runner_up):
    if runner_up is None:
        return "the only outline that qualifies"
    other = f"the next, {outline_text(runner_up)}"
    if runner_up["tile_area"] > pick["tile_area"]:
        return f"the smallest tile die; {other}, has {runner_up['tile_area'] - pick['tile_area']:.1f} um2 more"
    if runner_up["slice_area"] > pick["slice_area"]:
        return (f"the tile die ties with {other}, whose slice die is "
                f"{runner_up['slice_area'] - pick['slice_area']:.1f} um2 larger")
    if runner_up["key"][2] > pick["key"][2]:
        return (f"both dies tie with {other}, whose utilizations lie "
                f"{(runner_up['key'][2] - pick['key'][2]) * 100:.3f} points farther from the targets")
    return (f"the dies and utilizations tie with {other}; the lower slice, the thinner south strip and the "
            "narrower tile come first")


def searched_plan(pick, slice_total, tile_total, sizes, channel):
    try:
        exact = exact_figures(exact_outline(cell_area(slice_total, pick["slice_taps"]),
                                            cell_area(tile_total, pick["tile_taps"]), sizes, channel))
    except NoOutline:
        exact = None
    slice_block = dict(pick["slice_block"], utilization=round(pick["slice_util"], 4),
                       target_utilization=SLICE_UTILIZATION)
    tile_block = dict(pick["tile_block"], utilization=round(pick["tile_util"], 4),
                      target_utilization=TILE_UTILIZATION)
    return {"inputs": input_figures(slice_total, tile_total, sizes), "exact": exact,
            "dpd_slice": slice_block, "dpd_tile": tile_block}


def search_entry(pick, runner_up, summary, slice_total, tile_total, sizes, args, goals, strip_min):
    slice_macro_area, tile_macro_area = macro_areas(sizes)
    slice_plain = (slice_total["std_area"] + slice_total["scan_area"] + pick["slice_taps"] + slice_macro_area) \
        / pick["slice_free"]
    tile_plain = (tile_total["std_area"] + tile_total["scan_area"] + pick["tile_taps"] + tile_macro_area) \
        / pick["tile_free"]
    entry = {
        "options": {"channel": args.channel, "slice_spares": args.slice_spares, "tile_spares": args.tile_spares,
                    "strip_min": strip_min, "slice_limits": args.slice_limits, "tile_limits": args.tile_limits},
        "goals": {"dpd_slice": {"die_area_um2": goals["dpd_slice"]}, "dpd_tile": {"die_area_um2": goals["dpd_tile"]}},
        "band": UTILIZATION_BAND,
        "die_area": {"dpd_slice": round(pick["slice_area"], 3), "dpd_tile": round(pick["tile_area"], 3)},
        "spare_area": {"dpd_slice": args.slice_spares, "dpd_tile": args.tile_spares},
        "utilization": {
            "dpd_slice": {"with_spares": round(pick["slice_util"], 4), "without_spares": round(slice_plain, 4)},
            "dpd_tile": {"with_spares": round(pick["tile_util"], 4), "without_spares": round(tile_plain, 4)},
        },
        "domain": summary["domain"],
        "candidates": summary["counts"],
        "rule": RULE,
        "reason": pick_reason(pick, runner_up),
        "runner_up": None,
    }
    if runner_up:
        entry["runner_up"] = {
            "slice_size": [runner_up["slice_w"], runner_up["slice_h"]],
            "tile_size": [runner_up["tile_w"], runner_up["tile_h"]],
            "north_strip": runner_up["north"], "south_strip": runner_up["south"], "east_column": runner_up["east"],
            "die_area": {"dpd_slice": round(runner_up["slice_area"], 3), "dpd_tile": round(runner_up["tile_area"], 3)},
            "utilization": {"dpd_slice": round(runner_up["slice_util"], 4),
                            "dpd_tile": round(runner_up["tile_util"], 4)},
        }
    return entry


def check_strips(tile, strip_min):
    for side in ("south", "north"):
        if round(tile[f"{side}_strip"], 4) < round(strip_min[side], 4):
            fail(f"{side} strip {tile[f'{side}_strip']} um is below its minimum of {strip_min[side]} um")


def print_derivation(plan, slice_spares, tile_spares):
    given, exact, block, tile = plan["inputs"], plan["exact"], plan["dpd_slice"], plan["dpd_tile"]
    slice_spare_text = f", spare cells {slice_spares:.1f} um2" if slice_spares else ""
    slice_spare_term = f" + {slice_spares:.1f}" if slice_spares else ""
    tile_spare_text = f", spare cells {tile_spares:.1f} um2" if tile_spares else ""
    channel = tile["channel"]
    print("SLICE")
    print(f"  cells {given['slice_cells']}, standard-cell area {given['slice_std_area']:.1f} um2, "
          f"scan flops add {given['slice_scan_area']:.1f} um2 ({given['slice_registers']} registers)")
    print(f"  taps and end caps {given['slice_tap_area']:.1f} um2{slice_spare_text}, "
          f"macros {given['slice_macro_area']:.1f} um2")
    if exact:
        print(f"  at {SLICE_UTILIZATION:.0%} the core less keep-outs is ({given['slice_std_area']:.1f} + "
              f"{given['slice_scan_area']:.1f} + {given['slice_tap_area']:.1f}{slice_spare_term} + "
              f"{given['slice_macro_area']:.1f}) / {SLICE_UTILIZATION}, and the core {exact['slice_core_area']:.1f} "
              "um2 with the keep-out")
    print("TILE")
    print(f"  cells {given['tile_cells']}, standard-cell area {given['tile_std_area']:.1f} um2, "
          f"scan flops add {given['tile_scan_area']:.1f} um2, taps and end caps {given['tile_tap_area']:.1f} um2"
          f"{tile_spare_text}, macros {given['tile_macro_area']:.1f} um2")
    if exact:
        print(f"  at {TILE_UTILIZATION:.0%} the top needs {exact['tile_area_needed']:.1f} um2 outside "
              "the slices and channels, keep-outs included")
    print("OUTLINE")
    print(f"  W = {ASPECT} H, H = h + north + south, "
          f"W = {WEST_COLUMN} + 4 w + 3 x {channel} + east (east >= {EAST_COLUMN_MIN})")
    print(f"  w h = slice core area with margins; W H - 4 w h - 3 x {channel} h = top area")
    if exact:
        print(f"  exact: h = {exact['slice_height']:.2f}, w = {exact['slice_width']:.2f}, "
              f"W = {exact['tile_width']:.2f}, H = {exact['tile_height']:.2f} um")
    else:
        print("  exact: no outline off the grids meets both targets")
    print(f"  on the grid: slice {block['die'][2]} x {block['die'][3]} um, "
          f"tile {tile['die'][2]} x {tile['die'][3]} um (W/H {tile['aspect']})")
    print(f"  west {tile['west_column']}, east {tile['east_column']}, north {tile['north_strip']}, "
          f"south {tile['south_strip']}, channels {channel} um")
    print(f"  utilization: slice {block['utilization']:.2%} (keep-out {block['keepout_area']:.1f} um2), "
          f"top {tile['utilization']:.2%} (keep-out {tile['keepout_area']:.1f} um2)")


def print_search(entry):
    goals, domain, counts, usage = entry["goals"], entry["domain"], entry["candidates"], entry["utilization"]
    options = entry["options"]
    print("SEARCH")
    print(f"  goals: slice die at most {goals['dpd_slice']['die_area_um2']:g} um2, "
          f"tile die at most {goals['dpd_tile']['die_area_um2']:g} um2")
    print(f"  spare cells {options['slice_spares']:g} um2 a slice and {options['tile_spares']:g} um2 at the top, "
          "counted in both utilizations")
    print(f"  bands: slice {SLICE_UTILIZATION:.0%} and top {TILE_UTILIZATION:.0%}, each +- "
          f"{UTILIZATION_BAND * 100:.0f} point; W/H within {ASPECT_TOLERANCE:.1%} of {ASPECT}; strip minimums "
          f"south {options['strip_min']['south']}, north {options['strip_min']['north']} um")
    print(f"  slices: h {domain['slice_heights'][0]} to {domain['slice_heights'][1]} um by {Y_STEP}, "
          f"w {domain['slice_widths'][0]} to {domain['slice_widths'][1]} um by {X_STEP}: {counts['slices']} tried, "
          f"{counts['slices_outside_band']} outside the band, {counts['slices_in_band']} in it")
    print(f"  tiles around the slices in the band, south by {Y_STEP} and north by {ROW} um up to "
          f"{domain['tile_height_max']} um, W by {X_STEP} um: {counts['tiles']} tried; excluded by the first "
          "test missed: " + ", ".join(f"{text} {counts['excluded'][key]}" for key, text in TESTS)
          + f"; {counts['qualifying']} qualify")
    print(f"  rule: {entry['rule']}")
    print(f"  pick: tile die {entry['die_area']['dpd_tile']:.1f} um2, slice die {entry['die_area']['dpd_slice']:.1f} "
          f"um2, the outline above: {entry['reason']}")
    print(f"  utilization with spares: slice {usage['dpd_slice']['with_spares']:.2%}, "
          f"top {usage['dpd_tile']['with_spares']:.2%}; without: slice {usage['dpd_slice']['without_spares']:.2%}, "
          f"top {usage['dpd_tile']['without_spares']:.2%}")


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


# OPTIONS
def check_channel(channel):
    if not channel <= MAX_CHANNEL:
        fail(f"channel {channel} um is over the specification's limit of {MAX_CHANNEL} um")
    if not channel > 2 * MACRO_HALO_X:
        fail(f"channel {channel} um leaves no row between the slices' halos of {MACRO_HALO_X} um")
    if abs(channel / X_STEP - round(channel / X_STEP)) > 1e-6:
        fail(f"channel {channel} um is off the {X_STEP} um grid, which keeps the slices' origins on the M5 tracks")
    return channel


def read_strip_minimums(items):
    minimums = dict(STRIP_MIN)
    given = set()
    for item in items:
        side, _, value = item.partition("=")
        if side not in minimums or side in given:
            fail(f"--strip-min {item}: give south=UM or north=UM, each side once")
        try:
            minimums[side] = float(value)
        except ValueError:
            fail(f"--strip-min {item}: {value!r} is not a number of um")
        if not 0 <= minimums[side] < 1000:
            fail(f"--strip-min {item}: out of range")
        given.add(side)
    return minimums


def read_die_goal(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: cannot be read ({error})")
    goals = limits.get("goal", [])
    maxima = [goal.get("max") for goal in goals if isinstance(goal, dict) and goal.get("figure") == "die_area_um2"]
    if len(maxima) != 1 or isinstance(maxima[0], bool) or not isinstance(maxima[0], (int, float)):
        fail(f"{path}: no single [[goal]] with figure = \"die_area_um2\" and a max")
    return float(maxima[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--tile-report", help="the tile's area report; the planned share if absent")
    parser.add_argument("--tile-cells", type=int, default=16000,
                        help="planned top cells while the tile has no report")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="sequential libraries")
    parser.add_argument("--out", required=True, help="folder for the make includes and plan.json")
    parser.add_argument("--channel", type=float, default=CHANNEL, help=f"um between slices, at most {MAX_CHANNEL}")
    parser.add_argument("--slice-spares", type=float, default=0.0, help="um2 of spare cells in each slice")
    parser.add_argument("--tile-spares", type=float, default=0.0, help="um2 of spare cells at the top")
    parser.add_argument("--strip-min", action="append", default=[], metavar="SIDE=UM",
                        help="least height of the south or north strip, die edge to slice edge "
                             f"(defaults south={STRIP_MIN['south']}, north={STRIP_MIN['north']}); may be repeated")
    parser.add_argument("--search", action="store_true",
                        help="search the grids for the smallest outline within the bands and the die area goals")
    parser.add_argument("--slice-limits", help="the slice's limits file, whose die_area_um2 goal the search meets")
    parser.add_argument("--tile-limits", help="the tile's limits file, whose die_area_um2 goal the search meets")
    args = parser.parse_args()

    channel = check_channel(args.channel)
    strip_min = read_strip_minimums(args.strip_min)
    for name, value in (("--slice-spares", args.slice_spares), ("--tile-spares", args.tile_spares)):
        if not 0 <= value < 1e6:
            fail(f"{name} {value}: out of range")
    if args.search and not (args.slice_limits and args.tile_limits):
        fail("--search needs --slice-limits and --tile-limits")
    if not args.search and (args.slice_limits or args.tile_limits):
        fail("--slice-limits and --tile-limits go with --search")
    goals = None
    if args.search:
        goals = {"dpd_slice": read_die_goal(args.slice_limits), "dpd_tile": read_die_goal(args.tile_limits)}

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
    slice_total["spare_area"] = args.slice_spares
    tile_total["spare_area"] = args.tile_spares

    if args.search:
        pick, runner_up, summary = search(slice_total, tile_total, sizes, channel, strip_min, goals)
        slice_total["tap_area"], tile_total["tap_area"] = pick["slice_taps"], pick["tile_taps"]
        plan = searched_plan(pick, slice_total, tile_total, sizes, channel)
    else:
        # The rows that the outline leaves take taps and end caps: size once without
        # them, count them on that outline, and size again.
        plan = solve(slice_total, tile_total, sizes, channel)
        slice_total["tap_area"], tile_total["tap_area"] = tap_area(plan, sizes)
        plan = solve(slice_total, tile_total, sizes, channel)
    plan["inputs"]["slice_tap_area"] = round(slice_total["tap_area"], 3)
    plan["inputs"]["tile_tap_area"] = round(tile_total["tap_area"], 3)
    if not args.tile_report:
        plan["inputs"]["tile_estimated"] = True
    if args.search:
        plan["search"] = search_entry(pick, runner_up, summary, slice_total, tile_total, sizes, args, goals,
                                      strip_min)
    print_derivation(plan, args.slice_spares, args.tile_spares)
    if args.search:
        print_search(plan["search"])
    else:
        check_strips(plan["dpd_tile"], strip_min)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "plan.json"), "w") as handle:
        json.dump(plan, handle, indent=2)
    for level in ("dpd_slice", "dpd_tile"):
        write_make(os.path.join(args.out, f"{level}.mk"), level, plan)


if __name__ == "__main__":
    main()
