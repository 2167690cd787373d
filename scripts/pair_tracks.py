#!/usr/bin/env python3
"""Track phase of the two-tile trial: the pitch that puts every tile pin on its tracks, and the check of a DEF."""

import argparse
import math
import re
import sys
from collections import defaultdict

ORIENTS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


class TrackError(Exception):
    pass


# LEF
def read_directions(tech_lef):
    directions = {}
    layer = None
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["DIRECTION"] and layer:
                directions[layer] = words[1]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
    if not directions:
        raise TrackError(f"{tech_lef}: no routing layer with a direction")
    return directions


def read_macro(lef_path, macro, dbu):
    """Size and signal pins of the macro in database units: {pin: (layer, (x0, y0, x1, y1))}."""
    with open(lef_path) as lef:
        text = lef.read()
    body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\b", text, re.S | re.M)
    if not body:
        raise TrackError(f"{lef_path}: no macro {macro}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    if not size:
        raise TrackError(f"{lef_path}: {macro} has no SIZE")
    width, height = (round(float(value) * dbu) for value in size.groups())
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body.group(1), re.S | re.M):
        use = re.search(r"USE (\w+)", pin)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = re.findall(r"LAYER (\w+) ;\s+RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin)
        if len(shapes) != 1:
            raise TrackError(f"{lef_path}: pin {name} has {len(shapes)} shapes, not one")
        layer, *box = shapes[0]
        pins[name] = (layer, tuple(round(float(value) * dbu) for value in box))
    if not pins:
        raise TrackError(f"{lef_path}: {macro} has no signal pins")
    return width, height, pins


# DEF
def read_def(path):
    """Database units, tracks {(layer, 'X' or 'Y'): [(start, count, step)]} and components."""
    dbu = None
    tracks = defaultdict(list)
    components = []
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[0] == "TRACKS":
                match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", line.strip())
                if not match:
                    raise TrackError(f"{path}: unparsed line: {line.strip()}")
                axis, start, count, step, layer = match.groups()
                tracks[layer, axis].append((int(start), int(count), int(step)))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                in_components = False
            elif in_components and words[0] == "-":
                place = re.search(r"\+ (FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                components.append((words[1], words[2], (int(place.group(2)), int(place.group(3)), place.group(4))
                                   if place else None))
    if dbu is None:
        raise TrackError(f"{path}: no UNITS DISTANCE MICRONS")
    if not tracks:
        raise TrackError(f"{path}: no TRACKS")
    return dbu, tracks, components


def placed_box(box, width, height, origin):
    """The macro's box in the parent, for the DEF orientations N, FS, FN and S."""
    x, y, orient = origin
    x0, y0, x1, y1 = box
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient not in ("N", "FS", "FN", "S"):
        raise TrackError(f"orientation {orient} is not handled")
    return x + x0, y + y0, x + x1, y + y1


def offset_from(value, patterns):
    """Signed distance from value to the nearest track of the patterns, and whether it lies within their span."""
    best = None
    for start, count, step in patterns:
        index = min(max(round((value - start) / step), 0), count - 1)
        distance = value - (start + index * step)
        if best is None or abs(distance) < abs(best):
            best = distance
    return best


# CHECK
def check(args):
    dbu, tracks, components = read_def(args.def_path)
    directions = read_directions(args.tech_lef)
    width, height, pins = read_macro(args.lef, args.macro, dbu)
    tiles = [(name, origin) for name, master, origin in components if master == args.macro]
    if not tiles:
        raise TrackError(f"{args.def_path}: no instance of {args.macro}")
    unplaced = [name for name, origin in tiles if origin is None]
    if unplaced:
        raise TrackError(f"{args.def_path}: {' '.join(unplaced)} not placed")

    failures = []
    lines = []
    summary = defaultdict(lambda: [0, 0, 0, None])
    for tile, origin in sorted(tiles):
        for pin, (layer, box) in sorted(pins.items()):
            x0, y0, x1, y1 = placed_box(box, width, height, origin)
            direction = directions.get(layer)
            if direction not in ("HORIZONTAL", "VERTICAL"):
                raise TrackError(f"layer {layer} of pin {pin} has no routing direction")
            axis, centre = ("Y", (y0 + y1) / 2) if direction == "HORIZONTAL" else ("X", (x0 + x1) / 2)
            if (layer, axis) not in tracks:
                raise TrackError(f"{args.def_path}: no {axis} tracks on {layer}")
            offset = offset_from(centre, tracks[layer, axis])
            nm = offset * 1000 / dbu
            lines.append(f"{tile} {pin} {layer} {axis.lower()} {centre / dbu:.4f} offset {nm:+.1f} nm")
            entry = summary[tile, layer]
            entry[0] += 1
            if offset != 0:
                entry[1] += 1
                if entry[3] is None or abs(nm) > abs(entry[2]):
                    entry[2], entry[3] = nm, pin
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")

    print(f"pair tracks: {args.def_path}, {len(tiles)} instances of {args.macro}")
    for (tile, layer), (count, off, worst, worst_pin) in sorted(summary.items()):
        if off:
            failures.append(f"FAIL: {off} of {count} {layer} pins of {tile} lie off the {layer} tracks, "
                            f"worst {worst:+.1f} nm ({worst_pin})")
        else:
            print(f"  {tile} {layer}: {count} pins, every one on a track")

    # Where each tile's own grid falls on the pair's, on every layer: a grid line of the tile at the platform's
    # offset, taken through the placement. Only the pin layers must agree, the others are shown.
    print("  phase of each tile's grid on the pair's tracks (nm):")
    pin_layers = sorted({layer for layer, _ in pins.values()})
    for tile, origin in sorted(tiles):
        phases = []
        for layer, axis in sorted(tracks):
            start, _, step = tracks[layer, axis][0]
            local = start % step
            box = (local, local, local, local)
            x0, y0, _, _ = placed_box(box, width, height, origin)
            value = x0 if axis == "X" else y0
            phases.append(f"{layer}{axis.lower()} {((value - start) % step) * 1000 / dbu:g}"
                          + ("*" if layer in pin_layers else ""))
        print(f"    {tile}: {', '.join(phases)}")
    print("    (* pin layers; a layer with several patterns is shown by its first)")
    for failure in failures:
        print(failure)
    if failures:
        return 1
    print(f"PASS: all {sum(entry[0] for entry in summary.values())} tile pins on their layers' tracks")
    return 0


# PLAN
def read_make_tracks(path, dbu):
    tracks = defaultdict(list)
    with open(path) as tcl:
        for line in tcl:
            if not line.strip() or line.startswith("#"):
                continue
            match = re.match(r"make_tracks (\w+) -x_offset ([\d.]+) -x_pitch ([\d.]+) -y_offset ([\d.]+) "
                             r"-y_pitch ([\d.]+)$", line.strip())
            if not match:
                raise TrackError(f"{path}: unparsed line: {line.strip()}")
            layer, x_offset, x_pitch, y_offset, y_pitch = match.groups()
            tracks[layer, "X"].append((round(float(x_offset) * dbu), round(float(x_pitch) * dbu)))
            tracks[layer, "Y"].append((round(float(y_offset) * dbu), round(float(y_pitch) * dbu)))
    return tracks


def residues(pins, directions, tracks, width, height, orient, axis):
    """For each pin layer whose tracks run across this axis, the origin residue that puts all its pins on track."""
    needs = {}
    for pin, (layer, box) in pins.items():
        along = "Y" if directions[layer] == "HORIZONTAL" else "X"
        if along != axis:
            continue
        offset, step = tracks[layer, axis][0]
        x0, y0, x1, y1 = placed_box(box, width, height, (0, 0, orient))
        centre2 = (y0 + y1) if axis == "Y" else (x0 + x1)
        if centre2 % 2:
            raise TrackError(f"pin {pin} has its centre off the database grid")
        residue = (offset - centre2 // 2) % step
        if needs.setdefault(layer, (residue, step))[0] != residue:
            raise TrackError(f"the {layer} pins of the tile lie on no common track grid (pin {pin})")
    return needs


def snap(lowest, needs):
    value = lowest
    limit = lowest + math.lcm(*[step for _, step in needs.values()]) if needs else lowest
    while value <= limit:
        if all(value % step == residue for residue, step in needs.values()):
            return value
        value += 1
    raise TrackError("no origin puts the pins on track")


def plan(args):
    dbu = 1000
    directions = read_directions(args.tech_lef)
    width, height, pins = read_macro(args.lef, args.macro, dbu)
    tracks = read_make_tracks(args.tracks, dbu)
    margin = round(args.margin * dbu)
    channel = round(args.channel * dbu)
    orient = ORIENTS[args.south_orient]

    x_needs = residues(pins, directions, tracks, width, height, "N", "X")
    if x_needs != residues(pins, directions, tracks, width, height, orient, "X"):
        raise TrackError("the south tile's orientation needs another x than the north tile's")
    tile_x = snap(margin, x_needs)
    south_needs = residues(pins, directions, tracks, width, height, orient, "Y")
    north_needs = residues(pins, directions, tracks, width, height, "N", "Y")
    lines = [f"tile {width / dbu:g} x {height / dbu:g} um, south tile {args.south_orient}, north tile R0"]
    for layer, (residue, step) in sorted(north_needs.items()):
        lines.append(f"{layer} pins of the north tile (R0): origin y = {residue} mod {step} nm")
    for layer, (residue, step) in sorted(south_needs.items()):
        lines.append(f"{layer} pins of the south tile ({args.south_orient}): origin y = {residue} mod {step} nm")
    for layer, (residue, step) in sorted(x_needs.items()):
        lines.append(f"{layer} pins of both tiles: origin x = {residue} mod {step} nm")
    if args.pitch is not None:
        south_y = margin
        pitch = round(args.pitch * dbu)
        lines.append(f"pitch given as {pitch / dbu:.3f} um, not snapped")
    else:
        south_y = snap(margin, south_needs)
        north_y = snap(south_y + height + channel, north_needs)
        pitch = north_y - south_y
        unsnapped = height + channel
        lines.append(f"{height / dbu:g} + {channel / dbu:g} = {unsnapped / dbu:.3f} um snaps to a pitch of "
                     f"{pitch / dbu:.3f} um, channel {(pitch - height) / dbu:.3f} um")
    lines.append(f"tiles at x {tile_x / dbu:.3f} um, south y {south_y / dbu:.3f} um, "
                 f"north y {(south_y + pitch) / dbu:.3f} um")
    with open(args.out, "w") as out:
        out.write("# Generated by scripts/pair_tracks.py plan; do not edit.\n")
        out.write(f"set pair_margin {tile_x / dbu:.3f}\n")
        out.write(f"set pair_south_y {south_y / dbu:.3f}\n")
        out.write(f"set pair_pitch {pitch / dbu:.3f}\n")
        out.write(f"set pair_south_orient {args.south_orient}\n")
    for line in lines:
        print(f"pair plan: {line}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("plan", "check"):
        command = commands.add_parser(name)
        command.add_argument("--tech-lef", required=True)
        command.add_argument("--lef", required=True, help="the tile's LEF")
        command.add_argument("--macro", default="dpd_tile")
    commands.choices["plan"].add_argument("--tracks", required=True, help="the platform's make_tracks script")
    commands.choices["plan"].add_argument("--margin", type=float, required=True, help="um from die to south tile")
    commands.choices["plan"].add_argument("--channel", type=float, required=True, help="least channel in um")
    commands.choices["plan"].add_argument("--south-orient", choices=sorted(ORIENTS), default="R0")
    commands.choices["plan"].add_argument("--pitch", type=float, help="take this pitch as it is")
    commands.choices["plan"].add_argument("--out", required=True)
    commands.choices["check"].add_argument("--def", dest="def_path", required=True)
    commands.choices["check"].add_argument("--report", help="file for one line a pin")
    args = parser.parse_args()
    try:
        return plan(args) if args.command == "plan" else check(args)
    except (TrackError, OSError, ValueError) as error:
        print(f"pair tracks: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
