#!/usr/bin/env python3
"""Checks the routed two-tile trial from the router's reports and the routed DEF."""

import argparse
import re
import sys
from collections import defaultdict

TILES = ("u_north", "u_south")
STAND_IN_REACH = 20.0          # um from the tile edge, as the tile's port timing assumes


class CheckError(Exception):
    pass


# LEF
def read_tech(path):
    """Wire width and direction of each routing layer, and the metal layers of each via."""
    widths, directions, vias = {}, {}, {}
    block = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] in ("LAYER", "VIA") and len(words) >= 2 and block is None and words[-1] != ";":
                block = (words[0], words[1])
                if words[0] == "VIA":
                    vias[words[1]] = []
            elif words[0] == "END" and block and len(words) == 2 and words[1] == block[1]:
                block = None
            elif block and block[0] == "LAYER":
                if words[0] == "WIDTH" and block[1] not in widths:
                    widths[block[1]] = float(words[1])
                elif words[0] == "DIRECTION":
                    directions[block[1]] = words[1]
            elif block and block[0] == "VIA" and words[0] == "LAYER" and re.fullmatch(r"M\d+|Pad", words[1]):
                vias[block[1]].append(words[1])
    metals = {layer for layer in directions}
    return {layer: width for layer, width in widths.items() if layer in metals}, directions, vias


def read_macros(paths):
    """Size and signal pin shapes of every macro: {macro: ((w, h), {pin: [(layer, box)]})} in um."""
    macros = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
                use = re.search(r"USE (\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                shapes = []
                layer = None
                for line in pin_body.splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        shapes.append((layer, tuple(float(value) for value in words[1:5])))
                    elif words[:1] == ["POLYGON"]:
                        raise CheckError(f"{path}: polygon pins are not handled ({name} {pin})")
                pins[pin] = shapes
            macros[name] = ((float(size.group(1)), float(size.group(2))) if size else None, pins)
    return macros


def read_supply_pins(paths, macro):
    """Supply pins of the macro: their uses {pin: use} and shapes {(pin, layer): [box]} in um."""
    for path in paths:
        with open(path) as lef:
            body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\b", lef.read(), re.S | re.M)
        if body:
            break
    else:
        raise CheckError(f"no LEF has the macro {macro}")
    uses, shapes = {}, defaultdict(list)
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body.group(1), re.S | re.M):
        use = re.search(r"USE (\w+)", pin_body)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        uses[pin] = use.group(1)
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes[pin, layer].append(tuple(float(value) for value in words[1:5]))
    if sorted(uses.values()) != ["GROUND", "POWER"]:
        raise CheckError(f"{path}: {macro} has not one power and one ground pin")
    return uses, shapes


def options_of(words):
    """Options of one Tcl command line, {option: value}, with True for a flag."""
    options = {}
    for i, word in enumerate(words):
        if word.startswith("-") and not re.fullmatch(r"-[\d.]+", word):
            following = words[i + 1] if i + 1 < len(words) else "-"
            options[word] = True if following.startswith("-") and not re.fullmatch(r"-[\d.]+", following) \
                else following
    return options


def read_tile_grid(path):
    """Straps of the tile's core grid: {layer: (width, spacing, pitch, offset, first use)}, lengths in um."""
    straps = {}
    grid = None
    starts_with = "GROUND"
    with open(path) as script:
        for line in script:
            words = line.split()
            options = options_of(words[1:])
            if words[:1] == ["define_pdn_grid"] and grid is None and "-macro" not in options:
                grid = options.get("-name")
                starts_with = options.get("-starts_with", starts_with)
            if words[:1] != ["add_pdn_stripe"] or "-followpins" in options or options.get("-grid", grid) != grid:
                continue
            try:
                straps[options["-layer"]] = (float(options["-width"]), float(options["-spacing"]),
                                             float(options["-pitch"]), float(options.get("-offset", 0)),
                                             options.get("-starts_with", starts_with))
            except (KeyError, ValueError):
                raise CheckError(f"{path}: unparsed strap line: {line.strip()}")
    if not straps:
        raise CheckError(f"{path}: no straps of a core grid")
    return straps


def tile_core(uses, supply_pins, grid, directions):
    """The tile's core corner (x, y) in um, modulo the strap pitch, from the supply pins that its grid laid."""
    corner = {}
    for (pin, layer), boxes in sorted(supply_pins.items()):
        if layer not in grid or grid[layer][4] != uses[pin]:
            continue
        offset, pitch = grid[layer][3], grid[layer][2]
        axis = "y" if directions.get(layer) == "HORIZONTAL" else "x"
        for box in boxes:
            centre = (box[1] + box[3]) / 2 if axis == "y" else (box[0] + box[2]) / 2
            residue = round((centre - offset) % pitch, 3) % pitch
            if corner.setdefault(axis, (residue, layer))[0] != residue:
                raise CheckError(f"the tile's {layer} supply pins lie on no single strap pattern ({centre:.3f} um)")
    if set(corner) != {"x", "y"}:
        raise CheckError("the tile's supply pins give no core corner in both x and y")
    return corner["x"], corner["y"]


# DEF
def points_of(tokens):
    """Splits the tokens of one routing statement into points, RECT patches and via names."""
    items = []
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "(":
            end = tokens.index(")", i)
            items.append(("point", tokens[i + 1:end]))
            i = end + 1
        elif token == "RECT":
            end = tokens.index(")", i)
            items.append(("rect", [int(value) for value in tokens[i + 2:end]]))
            i = end + 1
        else:
            items.append(("via", token))
            i += 1
    return items


def read_def(path):
    design = {"tracks": defaultdict(list), "components": {}, "pins": {}, "nets": {}, "vias": {}, "special": {}}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = tuple(numbers[:4])
                elif words[0] == "TRACKS":
                    match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", line.strip())
                    if not match:
                        raise CheckError(f"{path}: unparsed line: {line.strip()}")
                    axis, start, count, step, layer = match.groups()
                    design["tracks"][layer, axis].append((int(start), int(count), int(step)))
                elif words[0] in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement += words
            if words[-1] != ";":
                continue
            text, statement = statement, []
            if text[0] != "-":
                raise CheckError(f"{path}: unparsed {section} entry: {' '.join(text[:6])}")
            if section == "VIAS":
                layers = re.findall(r"\b(M\d+|Pad)\b", " ".join(text[2:]))
                design["vias"][text[1]] = sorted(set(layers), key=layers.index)
            elif section == "COMPONENTS":
                joined = " ".join(text)
                place = re.search(r"\+ (FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", joined)
                design["components"][text[1].replace("\\", "")] = \
                    (text[2], (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None)
            elif section == "PINS":
                joined = " ".join(text)
                shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", joined)
                place = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", joined)
                if place and place.group(4) != "N":
                    raise CheckError(f"{path}: pin {text[1]} in orientation {place.group(4)} is not handled")
                origin = (int(place.group(2)), int(place.group(3))) if place else None
                design["pins"][text[1].replace("\\", "")] = (origin, [(layer, tuple(int(v) for v in box))
                                                                      for layer, *box in shapes])
            elif section == "NETS":
                design["nets"][text[1].replace("\\", "")] = text[2:]
            elif section == "SPECIALNETS":
                design["special"][text[1]] = text[2:]
    for key in ("dbu", "die"):
        if key not in design:
            raise CheckError(f"{path}: no {key}")
    return design


def net_parts(tokens):
    """Terminals (instance or PIN, pin) and routing statements (layer, items) of one net entry."""
    terms = []
    i = 0
    while i < len(tokens) and tokens[i] == "(":
        terms.append((tokens[i + 1].replace("\\", ""), tokens[i + 2].replace("\\", "")))
        i += 4
    statements = []
    current = None
    while i < len(tokens):
        token = tokens[i]
        if token in ("+", ";"):
            if current:
                statements.append(current)
                current = None
            if token == "+" and i + 1 < len(tokens) and tokens[i + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                current = [tokens[i + 2], []]
                i += 3
                continue
            i += 1
            continue
        if token == "NEW":
            if current:
                statements.append(current)
            current = [tokens[i + 1], []]
            i += 2
            continue
        if current is not None:
            current[1].append(token)
        i += 1
    if current:
        statements.append(current)
    return terms, statements


def special_shapes(tokens):
    """Straps (layer, width, (x0, y0), (x1, y1)) and vias (name, (x, y)) of one special net entry."""
    straps, placed_vias = [], []
    layer = width = None
    points = []

    def close():
        if len(points) == 2:
            straps.append((layer, width, points[0], points[1]))
        elif len(points) > 2:
            raise CheckError(f"a special wire on {layer} has {len(points)} points")

    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            close()
            layer, width, points = tokens[i + 1], int(tokens[i + 2]), []
            i += 3
        elif token == "+" and tokens[i + 1] == "SHAPE":
            i += 3
        elif token in ("+", ";"):
            close()
            layer, points = None, []
            i += 1
        elif layer is None:
            i += 1
        elif token == "(":
            end = tokens.index(")", i)
            x, y = tokens[i + 1:end]
            last = points[-1] if points else None
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            i = end + 1
        elif points and token not in ("DO", "MASK"):
            placed_vias.append((token, points[-1]))
            points = []
            i += 1
        else:
            raise CheckError(f"unparsed special wiring near: {' '.join(tokens[i:i + 6])}")
    close()
    return straps, placed_vias


# GEOMETRY
def transform(box, size, origin, dbu):
    """A macro-relative box in um to a DEF box in database units, for orientations N, FS, FN and S."""
    width, height = size
    x, y, orient = origin
    x0, y0, x1, y1 = box
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient not in ("N", "FS", "FN", "S"):
        raise CheckError(f"orientation {orient} is not handled")
    return (x + round(x0 * dbu), y + round(y0 * dbu), x + round(x1 * dbu), y + round(y1 * dbu))


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def wire_shapes(statements, widths, vias, dbu):
    """Metal shapes of a net's routing: (layer, box, group), where shapes of one via share a group."""
    shapes = []
    group = 0
    for layer, tokens in statements:
        if layer not in widths:
            raise CheckError(f"routing on unknown layer {layer}")
        half = round(widths[layer] * dbu / 2)
        last = None
        for kind, value in points_of(tokens):
            if kind == "point":
                x = last[0] if value[0] == "*" else int(value[0])
                y = last[1] if value[1] == "*" else int(value[1])
                if last is not None and (x, y) != last:
                    shapes.append((layer, (min(x, last[0]) - half, min(y, last[1]) - half,
                                           max(x, last[0]) + half, max(y, last[1]) + half), None))
                elif last is None:
                    shapes.append((layer, (x - half, y - half, x + half, y + half), None))
                last = (x, y)
            elif kind == "rect":
                dx0, dy0, dx1, dy1 = value
                shapes.append((layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1), None))
            else:
                metals = vias.get(value)
                if not metals or layer not in metals:
                    raise CheckError(f"via {value} from {layer} is not known")
                group += 1
                for metal in metals:
                    side = round(widths.get(metal, widths[layer]) * dbu / 2)
                    shapes.append((metal, (last[0] - side, last[1] - side, last[0] + side, last[1] + side), group))
    return shapes


def connected(terminals, shapes):
    """Whether every terminal, a list of (layer, box), is joined to the others by the shapes."""
    items = [("term", index, layer, box) for index, term in enumerate(terminals) for layer, box in term]
    items += [("wire", group, layer, box) for layer, box, group in shapes]
    parent = list(range(len(items)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    def join(i, j):
        parent[find(i)] = find(j)

    first_of = {}
    for i, (kind, key, layer, box) in enumerate(items):
        if key is not None:
            tag = (kind, key)
            if tag in first_of:
                join(i, first_of[tag])
            else:
                first_of[tag] = i
    for i in range(len(items)):
        for j in range(i + 1, len(items)):
            if items[i][2] == items[j][2] and touch(items[i][3], items[j][3]):
                join(i, j)
    if any(("term", index) not in first_of for index in range(len(terminals))):
        return False
    return len({find(first_of["term", index]) for index in range(len(terminals))}) == 1


# CHECKS
def read_table(path):
    rows = []
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6:
                raise CheckError(f"{path}: unparsed line: {line.strip()}")
            rows.append(words)
    return rows


def global_overflow(log_text):
    table = re.search(r"Final congestion report:\n(.*?)\nTotal\s+(\d+)\s+(\d+)\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)",
                      log_text, re.S)
    if not table:
        raise CheckError("the route log has no final congestion report")
    return int(table.group(6)), table.group(0).splitlines()[-1]


def channel_usage(guide_path, design, tile_boxes, directions):
    """Nets whose guides run along each layer through the channel: most at any cut, and the tracks there."""
    south, north = tile_boxes["u_south"], tile_boxes["u_north"]
    bottom, top = south[3], north[1]
    left, right = max(south[0], north[0]), min(south[2], north[2])
    middle = (bottom + top) // 2
    guides = defaultdict(list)
    name = None
    with open(guide_path) as guide:
        for line in guide:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                name = words[0]
            elif len(words) == 5:
                guides[name].append((words[4], tuple(int(value) for value in words[:4])))
    if not guides:
        raise CheckError(f"{guide_path}: no guides")
    gcell = min(box[2] - box[0] for boxes in guides.values() for _, box in boxes)
    usage = {}
    for layer, direction in sorted(directions.items()):
        if direction == "HORIZONTAL":
            cuts = range(left + gcell // 2, right, gcell)
            crossing = [sum(1 for boxes in guides.values()
                            if any(metal == layer and box[0] < x < box[2] and box[2] - box[0] > gcell
                                   and box[1] < top and box[3] > bottom for metal, box in boxes))
                        for x in cuts]
            tracks = sum(1 for start, count, step in design["tracks"].get((layer, "Y"), [])
                         for k in range(count) if bottom <= start + k * step <= top)
        else:
            crossing = [sum(1 for boxes in guides.values()
                            if any(metal == layer and box[1] < middle < box[3] and box[0] < right and box[2] > left
                                   for metal, box in boxes))]
            tracks = sum(1 for start, count, step in design["tracks"].get((layer, "X"), [])
                         for k in range(count) if left <= start + k * step <= right)
        usage[layer] = (max(crossing) if crossing else 0, tracks, direction)
    return usage


def strap_phases(args, design, macros, directions, tech_vias):
    """Offset of every M6 and M7 strap of the pair from the strap phase of the tiles beside it."""
    dbu = design["dbu"]
    master = design["components"][TILES[0]][0]
    size = macros[master][0]
    grid = read_tile_grid(args.tile_grid)
    uses, supply_pins = read_supply_pins(args.lef, master)
    (core_x, x_from), (core_y, y_from) = tile_core(uses, supply_pins, grid, directions)
    figures = [f"tile straps from {args.tile_grid}, core corner at x {core_x:.3f}, y {core_y:.3f} um "
               f"(modulo the pitch) from the {x_from} and {y_from} supply pins of the tile's LEF"]
    vias = dict(tech_vias)
    vias.update(design["vias"])

    # Each tile's strap centres of each net on each layer: {(tile, layer, net): (phase, pitch)} in database units.
    phases = {}
    boxes = {}
    for tile in TILES:
        origin = design["components"][tile][1]
        boxes[tile] = transform((0, 0) + size, size, origin, dbu)
        for layer in args.strap_layers:
            if layer not in grid:
                raise CheckError(f"{args.tile_grid}: no {layer} straps in the tile's grid")
            width, spacing, pitch, offset, first = grid[layer]
            horizontal = directions[layer] == "HORIZONTAL"
            first_centre = (core_y if horizontal else core_x) + offset
            for pin, use in uses.items():
                local = first_centre + (0 if use == first else width + spacing)
                placed = transform((local, local, local, local), size, origin, dbu)
                phases[tile, layer, pin] = (placed[1] if horizontal else placed[0], round(pitch * dbu))

    def offset_nm(value, tile, layer, net):
        phase, pitch = phases[tile, layer, net]
        distance = (value - phase) % pitch
        if distance > pitch / 2:
            distance -= pitch
        return distance * 1000 / dbu

    beside_counts = defaultdict(lambda: [0, 0, None])
    other_counts = defaultdict(lambda: [0, 0, None])
    straps_of = {layer: 0 for layer in args.strap_layers}
    unjoined = []
    report = []
    for net, tokens in sorted(design["special"].items()):
        if net not in uses:
            continue
        straps, placed_vias = special_shapes(tokens)
        joins = defaultdict(list)
        for name, (x, y) in placed_vias:
            if name not in vias:
                raise CheckError(f"via {name} of {net} is not known")
            joins[y].append((x, vias[name]))
        for layer, width, start, end in straps:
            if layer not in args.strap_layers:
                continue
            horizontal = directions[layer] == "HORIZONTAL"
            across, along = (1, 0) if horizontal else (0, 1)
            if start[across] != end[across]:
                raise CheckError(f"{net} has a {layer} strap that does not run along the layer")
            straps_of[layer] += 1
            centre = start[across]
            low, high = centre - width // 2, centre + width - width // 2
            first, last = sorted((start[along], end[along]))
            gaps = {}
            for tile, box in boxes.items():
                gaps[tile] = max(box[across] - high, low - box[across + 2], 0)
            offsets = {tile: offset_nm(centre, tile, layer, net) for tile in TILES}
            beside = [tile for tile in TILES if gaps[tile] == 0]
            if beside:
                where = "beside " + " and ".join(beside)
                for tile in beside:
                    entry = beside_counts[layer, tile]
                    entry[0] += 1
                    if offsets[tile] != 0:
                        entry[1] += 1
                        if entry[2] is None or abs(offsets[tile]) > abs(entry[2][0]):
                            entry[2] = (offsets[tile], net, centre)
            else:
                # Between the tiles either phase will do. Outside them the nearer tile's does, or either where both
                # are as near, as for the vertical straps east and west of the tiles.
                between = len({box[across] > high for box in boxes.values()}) == 2
                nearest = min(gaps.values())
                allowed = TILES if between else [tile for tile in TILES if gaps[tile] == nearest]
                where = "in the channel" if between else "beside neither tile, nearest " + " and ".join(allowed)
                entry = other_counts[layer]
                entry[0] += 1
                if all(offsets[tile] != 0 for tile in allowed):
                    entry[1] += 1
                    if entry[2] is None:
                        entry[2] = (min(offsets[tile] for tile in allowed), net, centre)
            axes = ("y", "x") if horizontal else ("x", "y")
            line = (f"{layer} {net} {axes[0]} {centre / dbu:.3f} {axes[1]} {first / dbu:.3f}-{last / dbu:.3f} "
                    f"{where}: " + ", ".join(f"{tile} {offsets[tile]:+.1f} nm" for tile in TILES))
            if horizontal:
                on_strap = [metals for x, metals in joins.get(centre, []) if first <= x <= last and layer in metals]
                below = sum(1 for metals in on_strap if metals[0] != layer)
                above = sum(1 for metals in on_strap if metals[-1] != layer)
                line += f", vias down {below} up {above}"
                if not below or not above:
                    unjoined.append(f"{net} y {centre / dbu:.3f} x {first / dbu:.3f}-{last / dbu:.3f}")
            report.append(line)
    if args.strap_report:
        with open(args.strap_report, "w") as out:
            out.write("\n".join(report) + "\n")

    failures = [f"FAIL: the pair has no {layer} straps" for layer, count in straps_of.items() if not count]
    for (layer, tile), (count, off, worst) in sorted(beside_counts.items()):
        figures.append(f"{layer} straps beside {tile}: {count}, {count - off} on its strap phase")
        if off:
            axis = "y" if directions[layer] == "HORIZONTAL" else "x"
            failures.append(f"FAIL: {off} of {count} {layer} straps beside {tile} lie off its strap phase, "
                            f"worst {worst[0]:+.1f} nm ({worst[1]} {axis} {worst[2] / dbu:.3f})")
    for layer, (count, off, first) in sorted(other_counts.items()):
        figures.append(f"{layer} straps beside neither tile: {count}, {count - off} on a neighbouring tile's phase")
        if off:
            failures.append(f"FAIL: {off} of {count} {layer} straps beside neither tile lie off their neighbours' "
                            f"phases, such as {first[1]} at {first[2] / dbu:.3f} ({first[0]:+.1f} nm)")
    crossing = [layer for layer in args.strap_layers if directions[layer] == "HORIZONTAL"]
    total = sum(straps_of[layer] for layer in crossing)
    figures.append(f"{' '.join(crossing)} straps with vias to the layers below and above: {total - len(unjoined)} "
                   f"of {total}")
    if unjoined:
        failures.append(f"FAIL: {len(unjoined)} {' '.join(crossing)} straps lack a via below or above, "
                        f"such as {unjoined[0]}")
    return figures, failures


def run(args):
    failures = []
    figures = []
    widths, directions, tech_vias = read_tech(args.tech_lef)
    macros = read_macros([args.tech_lef] + args.lef)
    design = read_def(args.def_path)
    dbu = design["dbu"]
    vias = dict(tech_vias)
    vias.update(design["vias"])
    table = read_table(args.table)

    tile_boxes = {}
    for tile in TILES:
        master, origin = design["components"].get(tile, (None, None))
        if origin is None:
            raise CheckError(f"{args.def_path}: no placed {tile}")
        size = macros[master][0]
        tile_boxes[tile] = transform((0, 0, size[0], size[1]), size, origin, dbu)

    # GLOBAL ROUTE
    with open(args.log) as log:
        log_text = log.read()
    overflow, total_line = global_overflow(log_text)
    figures.append(f"global route: overflow {overflow} ({' '.join(total_line.split())})")
    if overflow:
        failures.append(f"FAIL: global route overflow {overflow}")
    routing_directions = {layer: directions[layer] for layer in args.channel_layers}
    usage = channel_usage(args.guides, design, tile_boxes, routing_directions)
    channel = (tile_boxes["u_north"][1] - tile_boxes["u_south"][3]) / dbu
    figures.append(f"channel {channel:.3f} um, tracks used by the global routes:")
    for layer, (used, tracks, direction) in usage.items():
        where = "in its fullest cross-section" if direction == "HORIZONTAL" else "across its middle line"
        share = f"{100 * used / tracks:.0f}%" if tracks else "-"
        figures.append(f"  {layer} {direction.lower()}: {used} of {tracks} tracks {where} ({share})")

    # STAND-IN CELLS
    farthest = (0.0, None)
    missing = []
    for tile, pin, direction, layer, cell, port in table:
        entry = design["components"].get(cell)
        if entry is None or entry[1] is None:
            missing.append(cell)
            continue
        size = macros[entry[0]][0]
        box = transform((0, 0, size[0], size[1]), size, entry[1], dbu)
        tile_box = tile_boxes[tile]
        gap = max(tile_box[0] - box[2], box[0] - tile_box[2], tile_box[1] - box[3], box[1] - tile_box[3], 0) / dbu
        if gap > farthest[0]:
            farthest = (gap, cell)
    figures.append(f"stand-in cells: {len(table)}, farthest {farthest[0]:.3f} um from its tile ({farthest[1]})")
    if missing:
        failures.append(f"FAIL: {len(missing)} stand-in cells are not placed, such as {missing[0]}")
    if farthest[0] > STAND_IN_REACH:
        failures.append(f"FAIL: stand-in cell {farthest[1]} stands {farthest[0]:.3f} um from its tile, "
                        f"over {STAND_IN_REACH:g} um")

    # SUPPLY STRAPS
    strap_figures, strap_failures = strap_phases(args, design, macros, directions, tech_vias)
    figures += strap_figures
    failures += strap_failures

    if args.stage == "global":
        return figures, failures

    # SUPPLY
    stand_ins = {row[4] for row in table}
    for net in ("VDD", "VSS"):
        status = re.search(rf"^pair supply: {net} (connected|has unconnected parts)$", log_text, re.M)
        if not status:
            raise CheckError(f"the route log has no supply check of {net}")
        unconnected = []
        try:
            with open(f"{args.supply_prefix}{net}.rpt") as report:
                entries = report.read().split("violation type: ")[1:]
        except FileNotFoundError:
            if status.group(1) != "connected":
                raise CheckError(f"no supply report of {net}, which has unconnected parts")
            entries = []
        for entry in entries:
            if entry.startswith("Unconnected instance"):
                source = re.search(r"srcs: inst:(\S+)", entry)
                if not source:
                    raise CheckError(f"unparsed supply report entry: {entry.strip()}")
                unconnected.append(source.group(1))
        cells = [name for name in unconnected if name not in TILES]
        fed = len(stand_ins - set(cells))
        figures.append(f"supply {net}: {fed} of {len(stand_ins)} stand-in cells on the grid, "
                       f"tiles left to the chip's mesh: {' '.join(sorted(set(unconnected) & set(TILES))) or 'none'}")
        if cells:
            failures.append(f"FAIL: {len(cells)} cells without {net} from the grid, such as {cells[0]}")

    # DETAILED ROUTE
    try:
        with open(args.drc) as report:
            violations = report.read().count("violation type:")
    except FileNotFoundError:
        raise CheckError(f"no detailed-route violation report {args.drc}")
    figures.append(f"detailed route: {violations} violations")
    if violations:
        failures.append(f"FAIL: {violations} detailed-route violations")

    # OPEN PINS
    opens = []
    pins_joined = defaultdict(int)
    signal_nets = 0
    for net, tokens in design["nets"].items():
        terms, statements = net_parts(tokens)
        if not terms:
            continue
        signal_nets += 1
        terminals = []
        for owner, pin in terms:
            if owner == "PIN":
                origin, shapes = design["pins"][pin]
                terminals.append([(layer, (origin[0] + box[0], origin[1] + box[1], origin[0] + box[2],
                                           origin[1] + box[3])) for layer, box in shapes])
            else:
                master, origin = design["components"][owner]
                size, pins = macros[master]
                terminals.append([(layer, transform(box, size, origin, dbu)) for layer, box in pins[pin]])
        if connected(terminals, wire_shapes(statements, widths, vias, dbu)):
            for owner, _ in terms:
                if owner in TILES:
                    pins_joined[owner] += 1
        else:
            opens.append(net)
    figures.append(f"open nets: {len(opens)} of {signal_nets}; tile pins joined by metal: "
                   + ", ".join(f"{tile} {pins_joined[tile]}" for tile in TILES))
    if opens:
        failures.append(f"FAIL: {len(opens)} open nets, such as {opens[0]}")
    return figures, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", choices=("global", "route"), default="route")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and tile LEFs")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--log", required=True, help="the router's log")
    parser.add_argument("--guides", required=True)
    parser.add_argument("--drc", help="detailed-route violation report")
    parser.add_argument("--supply-prefix", help="the supply reports are PREFIX{VDD,VSS}.rpt")
    parser.add_argument("--table", required=True, help="stand-in table of the netlist")
    parser.add_argument("--channel-layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"])
    parser.add_argument("--tile-grid", required=True, help="the tile's grid script, for its strap positions")
    parser.add_argument("--strap-layers", nargs="+", default=["M6", "M7"])
    parser.add_argument("--strap-report", help="file for one line a strap")
    parser.add_argument("--record", help="file that gets the figures and faults")
    parser.add_argument("--name", default="pair")
    args = parser.parse_args()
    if args.stage == "route" and (args.drc is None or args.supply_prefix is None):
        parser.error("a routed layout needs --drc and --supply-prefix")
    try:
        figures, failures = run(args)
    except (CheckError, OSError, KeyError, ValueError) as error:
        figures, failures = [], [f"FAIL: {args.name}: {error}"]
    lines = [f"{args.name}: {figure}" for figure in figures] + failures
    lines.append(f"{args.name}: FAIL" if failures else f"{args.name}: PASS")
    if args.record:
        with open(args.record, "w") as record:
            record.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
