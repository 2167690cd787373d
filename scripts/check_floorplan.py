#!/usr/bin/env python3
"""Holds a placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import json
import math
import os
import re
import sys
import tomllib

# TARGETS
# Utilization, outline and channels are the specification's; the pin sides,
# macro orientations and rows are the floorplan's.
TARGETS = {
    "dpd_slice": {
        "utilization": 0.58,
        "top_layer": "M5",
        "chains": 16,
        "pins": {
            "north": ["smp_*", "env_*", "cfg_*", "seq_*", "rst_n"],
            "south": ["con_*", "scan_*", "clk"],
        },
        "middle": {"clk": "south"},
        "macros": {"fakeram_256x64": {"MY"}, "fakeram_256x128": {"MY"}},
        "flush": "west",
    },
    "dpd_tile": {
        "utilization": 0.52,
        "top_layer": "M7",
        "supply_layers": {"M8", "M9"},
        "chains": 24,
        "aspect": 1.6,
        "max_channel": 12.0,
        "pins": {
            "west": ["ch_*"],
            "north": ["rx_in*", "ahb_*", "clk_fab", "rst_fab_n"],
            "south": ["rx_out*", "clk_dsp", "rst_dsp_n", "scan_*"],
            "east": ["dac_*", "obs_*", "clk_dac", "clk_obs", "rst_dac_n", "rst_obs_n"],
        },
        "middle": {"clk_dsp": "south"},
        "macros": {"fakeram_256x64": {"R0"}, "fakeregfile_128x64": {"R0", "MY"}},
        "blocks": "dpd_slice",
    },
}
TOLERANCE = 0.01             # utilization, as a share
MAX_CHAIN = 400
SCAN_ENABLE_FANOUT = 40
MIDDLE_TOLERANCE = 1.0       # um


class Fault(Exception):
    pass


# LEF
def read_lef(paths):
    macros, layers = {}, []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        layers += [m.group(1) for m in re.finditer(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", text, re.M)]
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\b", body, re.S):
                rects = [tuple(map(float, r)) for r in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", rects,
                                      direction.group(1) if direction else "INPUT")
            macros[match.group(1)] = {"size": tuple(map(float, size.groups())) if size else (0.0, 0.0),
                                      "class": kind.group(1) if kind else "CORE", "pins": pins}
    return macros, layers


# DEF
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set(),
              "wire_layers": set()}
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    design["units"] = units
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) / units for v in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, row.groups())
        design["rows"].append((x / units, y / units, count_x, count_y, step_x / units, step_y / units))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        design["components"][unescape(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": DEF_ORIENTATIONS.get(place.group(4), place.group(4)) if place else None,
        }

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";\n"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          match.group(3))
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        use = re.search(r"\+\s+USE\s+(\w+)", match.group(3))
        design["pins"][unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+\d+", section.group(1)))

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2)
        routing = re.search(r"\+\s+(ROUTED|FIXED|COVER)", body)
        connections = body[:routing.start()] if routing else body
        if routing:
            design["wire_layers"] |= set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)", body[routing.start():]))
        design["nets"][unescape(match.group(1))] = [
            (unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
    return design


DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                    "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


def unescape(name):
    return name.replace("\\", "")


# GEOMETRY
def union_area(boxes):
    xs = sorted({x for b in boxes for x in (b[0], b[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered, top = covered + high - low, high
            elif high > top:
                covered, top = covered + high - top, high
        area += covered * (right - left)
    return area


def box_of(component, size):
    width, height = size
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    """Shared area, not a shared edge, to within a nanometre."""
    grid = 1e-3 / 2
    return a[0] < b[2] - grid and b[0] < a[2] - grid and a[1] < b[3] - grid and b[1] < a[3] - grid


def core_of(design):
    rows = design["rows"]
    if not rows:
        raise Fault("the DEF has no rows")
    left = min(r[0] for r in rows)
    bottom = min(r[1] for r in rows)
    right = max(r[0] + r[2] * r[4] for r in rows)
    top = max(r[1] + r[3] * max(r[5], 0.27) for r in rows)
    return (left, bottom, right, top)


def pin_side(pin, die, tolerance=0.5):
    x, y = pin["x"], pin["y"]
    sides = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    side = min(sides, key=sides.get)
    return side if sides[side] <= tolerance else None


def pin_facing(macro, orient):
    """Edge of the placed macro on which its signal pins stand."""
    width = macro["size"][0]
    xs = [(r[0] + r[2]) / 2 for use, rects, _ in macro["pins"].values() if use == "SIGNAL" for r in rects]
    if not xs:
        return None
    near_left = sum(1 for x in xs if x < width / 2) > len(xs) / 2
    if orient in ("MY", "R180"):
        near_left = not near_left
    return "west" if near_left else "east"


# CHECKS
def read_settings(config):
    settings = {}
    with open(config) as handle:
        for line in handle:
            # A level that builds on another's settings includes them from its own folder.
            include = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
            if include:
                settings.update(read_settings(os.path.join(os.path.dirname(config), include.group(1))))
            match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def check(design_name, placed, floorplan, macros, layers, settings, limits, plan):
    target = TARGETS[design_name]
    faults = []
    figures = {}
    die = placed["die"]
    core = core_of(placed)

    # ROUTING LAYERS
    top_layer = settings.get("MAX_ROUTING_LAYER")
    if top_layer != target["top_layer"]:
        faults.append(f"MAX_ROUTING_LAYER is {top_layer}, the target {target['top_layer']}")
    limit_layer = limits.get("routing", {}).get("top_layer")
    if limit_layer and limit_layer != target["top_layer"]:
        faults.append(f"the limits give top_layer {limit_layer}, the target {target['top_layer']}")
    rank = {name: index for index, name in enumerate(layers)}
    highest = rank[target["top_layer"]]
    supply_layers = target.get("supply_layers", set())
    for name, pin in placed["pins"].items():
        if pin["layer"] and rank.get(pin["layer"], 99) > highest and pin["use"] not in ("POWER", "GROUND"):
            faults.append(f"pin {name} is on {pin['layer']}, above {target['top_layer']}")
    for layer in placed["wire_layers"]:
        if rank.get(layer, 99) > highest:
            faults.append(f"signal wires on {layer}, above {target['top_layer']}")
    for layer in placed["special_layers"]:
        if rank.get(layer, -1) > highest and layer not in supply_layers:
            faults.append(f"supply wires on {layer}, above {target['top_layer']}")

    # MACROS AND KEEP-OUTS
    halo_x = float(plan["macro_halo"][0])
    halo_y = float(plan["macro_halo"][1])
    macro_boxes, keepouts, block_boxes = [], [], []
    for name, component in placed["components"].items():
        master = macros.get(component["master"])
        if master is None:
            faults.append(f"{name}: no LEF for {component['master']}")
            continue
        if master["class"] != "BLOCK":
            continue
        box = box_of(component, master["size"])
        if component["master"] == target.get("blocks"):
            block_boxes.append((name, box, component["orient"]))
            continue
        macro_boxes.append((name, box))
        allowed = target["macros"].get(component["master"])
        if allowed is None:
            faults.append(f"{name}: macro {component['master']} is not in the plan")
        elif component["orient"] not in allowed:
            faults.append(f"{name}: orientation {component['orient']}, the plan {sorted(allowed)}")
        if component["status"] != "FIXED":
            faults.append(f"{name} is {component['status']}, not FIXED")
        if target.get("flush") == "west" and abs(box[0] - core[0]) > 0.01:
            faults.append(f"{name} stands {box[0] - core[0]:.3f} um off the core's west edge")
        if design_name == "dpd_slice" and pin_facing(master, component["orient"]) != "east":
            faults.append(f"{name}: its pins face away from the logic")
        keepouts.append((max(core[0], box[0] - halo_x), max(core[1], box[1] - halo_y),
                         min(core[2], box[2] + halo_x), min(core[3], box[3] + halo_y)))
    entering = [row for row in placed["rows"]
                if any(overlaps((row[0], row[1], row[0] + row[2] * row[4], row[1] + 0.27), box)
                       for box in keepouts)]
    if entering:
        faults.append(f"{len(entering)} rows enter keep-outs, the first at ({entering[0][0]:.3f}, "
                      f"{entering[0][1]:.3f})")
    # Before legalization the rows alone hold the keep-outs.
    row_ys = {round(row[1], 3) for row in placed["rows"]}
    cells = [(c, macros[c["master"]]) for c in placed["components"].values()
             if c["master"] in macros and macros[c["master"]]["class"] == "CORE" and c["x"] is not None]
    legal = all(round(c["y"], 3) in row_ys for c, _ in cells)
    figures["legalized"] = legal
    inside = 0
    for component, master in cells if legal else []:
        centre = (component["x"] + master["size"][0] / 2, component["y"] + master["size"][1] / 2)
        if any(b[0] < centre[0] < b[2] and b[1] < centre[1] < b[3] for b in keepouts):
            inside += 1
    if inside:
        faults.append(f"{inside} cells stand in keep-outs")

    # UTILIZATION (at the floorplan, before the placer adds anything)
    cell_area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1]
                    for c in floorplan["components"].values()
                    if c["master"] in macros and macros[c["master"]]["class"] in ("CORE", "ENDCAP"))
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, b in macro_boxes)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    keepout_area = union_area(keepouts) - macro_area if keepouts else 0.0
    blocked = 0.0
    if block_boxes:
        blocked = sum((b[2] - b[0]) * (b[3] - b[1]) for _, b, _ in block_boxes)
        ordered = sorted(block_boxes, key=lambda item: item[1][0])
        for (_, west, _), (_, east, _) in zip(ordered, ordered[1:]):
            channel = east[0] - west[2]
            figures.setdefault("channels_um", []).append(round(channel, 3))
            if channel > target["max_channel"] + 1e-6:
                faults.append(f"channel of {channel:.3f} um, over {target['max_channel']} um")
            blocked += channel * min(west[3] - west[1], east[3] - east[1])
        if len({o for _, _, o in block_boxes}) > 1:
            faults.append("the slices are not all in one orientation")
        if len({round(b[1], 3) for _, b, _ in block_boxes}) > 1:
            faults.append("the slices are not in one row")
        names = [n for n, _, _ in ordered]
        if names != sorted(names, key=lambda n: int(re.search(r"(\d+)\D*$", n).group(1))):
            faults.append(f"slices west to east are {names}")
    utilization = (cell_area + macro_area) / (core_area - keepout_area - blocked)
    figures.update({"utilization": round(utilization, 4), "cell_area_um2": round(cell_area, 2),
                    "macro_area_um2": round(macro_area, 2), "keepout_area_um2": round(keepout_area, 2),
                    "core_area_um2": round(core_area, 2)})
    if abs(utilization - target["utilization"]) > TOLERANCE:
        faults.append(f"starting utilization {utilization:.2%}, the target {target['utilization']:.0%}")
    if "aspect" in target:
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        figures["aspect"] = round(aspect, 4)
        if abs(aspect - target["aspect"]) > 0.01 * target["aspect"]:
            faults.append(f"outline {aspect:.3f}:1, the target {target['aspect']}:1")

    # PIN SIDES
    for side, patterns in target["pins"].items():
        for name, pin in placed["pins"].items():
            if pin["use"] in ("POWER", "GROUND") or not any(fnmatch(name, p) for p in patterns):
                continue
            if pin["x"] is None:
                faults.append(f"pin {name} is not placed")
            elif pin_side(pin, die) != side:
                faults.append(f"pin {name} is on the {pin_side(pin, die)} edge, the plan {side}")
    for name, side in target["middle"].items():
        pin = placed["pins"].get(name)
        middle = (die[0] + die[2]) / 2 if side in ("north", "south") else (die[1] + die[3]) / 2
        where = None if pin is None else (pin["x"] if side in ("north", "south") else pin["y"])
        if where is None or abs(where - middle) > MIDDLE_TOLERANCE:
            faults.append(f"pin {name} is not at the middle of the {side} edge")

    # SCAN CHAINS
    chains = int(settings.get("SCAN_CHAINS", target["chains"]))
    if chains != target["chains"]:
        faults.append(f"SCAN_CHAINS is {chains}, the target {target['chains']}")
    limit = int(settings.get("SCAN_MAX_LENGTH", MAX_CHAIN))
    if limit > MAX_CHAIN:
        faults.append(f"SCAN_MAX_LENGTH is {limit}, over {MAX_CHAIN}")
    lengths, chain_faults = trace_chains(placed, target["chains"])
    faults += chain_faults
    figures["chain_lengths"] = lengths
    for index, length in enumerate(lengths):
        if length > MAX_CHAIN:
            faults.append(f"chain {index} has {length} flops, over {MAX_CHAIN}")
    faults += check_scan_enable(placed)
    return faults, figures


def fnmatch(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def trace_chains(design, count):
    """Follows each chain from scan_in[i] over SI and QN to scan_out[i]."""
    by_pin = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            by_pin[(inst, pin)] = net
    buffers = {n for n, c in design["components"].items() if re.match(r"BUFx", c["master"])}
    repeaters = {n for n, c in design["components"].items() if re.match(r"(CK)?(BUF|INV|HB|DLL)", c["master"])}
    inverters = {n for n, c in design["components"].items() if re.match(r"(CK)?(BUF|INV|HB)", c["master"])}

    def through_buffers(net):
        while True:
            loads = [inst for inst, pin in design["nets"].get(net, []) if inst in buffers and pin == "A"]
            if len(loads) != 1 or len(design["nets"].get(net, [])) != 2:
                return net
            net = by_pin.get((loads[0], "Y"), net)

    faults, lengths = [], []
    scan_flops = {n for n, c in design["components"].items() if re.match(r"SDF[HL]x", c["master"])}
    ends = {}
    for index in range(count):
        pin = design["pins"].get(f"scan_out[{index}]")
        if pin:
            net = pin["net"]
            # Follow the port's buffer, and any repeaters that repair put in, back to the last flop.
            drivers = [inst for inst, p in design["nets"].get(net, []) if inst in inverters and p == "Y"]
            while drivers:
                net = by_pin.get((drivers[0], "A"), net)
                drivers = [inst for inst, p in design["nets"].get(net, []) if inst in inverters and p == "Y"]
            ends[index] = net
    seen = set()
    for index in range(count):
        start = design["pins"].get(f"scan_in[{index}]")
        end = design["pins"].get(f"scan_out[{index}]")
        if start is None or end is None:
            faults.append(f"chain {index} has no port pair")
            lengths.append(0)
            continue
        net, length, last = through_buffers(start["net"]), 0, None
        while net != ends[index]:
            loads = scan_inputs(design, net, by_pin, repeaters, scan_flops)
            if len(loads) != 1:
                faults.append(f"chain {index} breaks after {length} flops: {len(loads)} scan inputs behind net {net}")
                break
            last = loads[0]
            if last in seen:
                faults.append(f"chain {index} meets {last} twice")
                break
            seen.add(last)
            length += 1
            net = by_pin.get((last, "QN"))
            if net is None or length > 10 * MAX_CHAIN:
                faults.append(f"chain {index} stops at {last}")
                break
        if last and "sync_stage_0" in last:
            faults.append(f"chain {index} ends on a synchronizer's first stage {last}")
        lengths.append(length)
    missing = len(scan_flops - seen)
    if missing:
        faults.append(f"{missing} scan flops are on no chain")
    return lengths, faults


def scan_inputs(design, net, by_pin, repeaters, scan_flops):
    """Scan flops whose SI hangs on the net, also behind repair's buffers and inverters and lockup latches."""
    found, frontier, visited = [], [net], set()
    while frontier:
        current = frontier.pop()
        if current in visited or current is None:
            continue
        visited.add(current)
        for inst, pin in design["nets"].get(current, []):
            if pin == "SI" and inst in scan_flops:
                found.append(inst)
            elif pin == "A" and inst in repeaters:
                frontier.append(by_pin.get((inst, "Y")))
            elif pin == "D" and inst in repeaters:
                frontier.append(by_pin.get((inst, "Q")))
    return found


def check_scan_enable(design):
    """Every net from scan_en to the scan flops' SE pins drives few enough pins."""
    faults = []
    port = design["pins"].get("scan_en")
    if port is None:
        return ["no scan_en port"]
    drives = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst != "PIN":
                drives.setdefault(inst, set()).add(net)
    frontier, visited, reached = [port["net"]], set(), 0
    while frontier:
        net = frontier.pop()
        if net in visited:
            continue
        visited.add(net)
        loads = [(inst, pin) for inst, pin in design["nets"].get(net, []) if inst != "PIN"]
        if len(loads) > SCAN_ENABLE_FANOUT:
            faults.append(f"scan enable net {net} drives {len(loads)} pins")
        for inst, pin in loads:
            if pin == "SE":
                reached += 1
            elif pin == "A" and re.match(r"(CK)?(BUF|INV|HB)", design["components"].get(inst, {}).get("master", "")):
                frontier += [n for n in drives.get(inst, ()) if n != net]
    if reached == 0:
        faults.append("scan_en reaches no scan enable pin")
    return faults


# SPARE CELLS
SPARE_PREFIX = "spare_"
SPARE_REACH = 12.0           # um from a cluster's planned point to each of its cells
TIES = re.compile(r"^TIE(HI|LO)")
CHAIN_LOADS = re.compile(r"^(SDF[HL]x|DLL|DHL|(CK)?BUF|(CK)?INV|HB)")


def read_spare_plan(path):
    kinds, clusters = {}, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "cells" and len(words) > 2:
                kinds[words[1]] = words[2:]
            elif words[0] == "cluster" and len(words) == 7:
                clusters.append({"name": words[1], "x": float(words[2]), "y": float(words[3]),
                                 "clock": words[4], "label": words[5], "kind": words[6]})
            else:
                raise Fault(f"cannot read '{line.strip()}' in {path}")
    if not kinds or not clusters:
        raise Fault(f"{path} names no cells or no clusters")
    for cluster in clusters:
        if cluster["kind"] not in kinds:
            raise Fault(f"cluster {cluster['name']} is of kind {cluster['kind']}, which {path} does not list")
    return kinds, clusters


def check_spares(design, stage, plan_path, macros, taken=()):
    """Holds the spares of a DEF to the plan: present, tied, unread, placed, on their clock. A spare that a change
    has taken is held to being present, placed and on its clock only."""
    kinds, clusters = read_spare_plan(plan_path)
    faults = []
    components = design["components"]
    nets = design["nets"]
    by_pin = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            by_pin[(inst, pin)] = net
    port_of_net = {}
    for name, pin in design["pins"].items():
        port_of_net.setdefault(pin["net"], name)

    def direction(master, pin):
        return macros.get(master, {}).get("pins", {}).get(pin, ("SIGNAL", [], "INPUT"))

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst != "PIN" and inst in components:
                if direction(components[inst]["master"], pin)[2] == "OUTPUT":
                    return inst, pin
        return None

    def clock_source(net):
        """The port that a clock net is driven from, through buffers and inverters."""
        for _ in range(64):
            if net in port_of_net:
                return port_of_net[net]
            found = driver(net)
            if found is None or not re.match(r"^(CK)?(BUF|INV|HB)", components[found[0]]["master"]):
                return None
            inputs = [by_pin.get((found[0], p)) for p, d in macros[components[found[0]]["master"]]["pins"].items()
                      if d[0] == "SIGNAL" and d[2] == "INPUT"]
            net = inputs[0] if inputs else None
        return None

    spares = {n for n in components if n.startswith(SPARE_PREFIX)}
    counted = set()
    area = 0.0
    for cluster in clusters:
        prefix = f"{SPARE_PREFIX}{cluster['name']}_"
        members = sorted(n for n in spares if n.startswith(prefix))
        counted.update(members)
        cells = kinds[cluster["kind"]]
        have = sorted(components[n]["master"] for n in members)
        if have != sorted(cells):
            missing = sorted(set(cells) - set(have)) or "a cell"
            faults.append(f"{stage}: cluster {cluster['name']} holds {len(members)} of {len(cells)} spares, "
                          f"missing {missing}")
        for name in members:
            component = components[name]
            master = component["master"]
            area += macros[master]["size"][0] * macros[master]["size"][1]
            if component["status"] != "FIXED":
                faults.append(f"{stage}: {name} is {component['status']}, not FIXED")
            elif math.hypot(component["x"] - cluster["x"], component["y"] - cluster["y"]) > SPARE_REACH:
                faults.append(f"{stage}: {name} stands {math.hypot(component['x'] - cluster['x'], component['y'] - cluster['y']):.1f} um "
                              f"from its cluster's point")
            for pin, (use, _, kind) in macros[master]["pins"].items():
                if use != "SIGNAL":
                    continue
                net = by_pin.get((name, pin))
                if name in taken and pin != "CLK":
                    continue
                if kind == "INPUT":
                    if net is None:
                        if pin == "SI" and stage == "floorplan":
                            continue
                        faults.append(f"{stage}: {name}/{pin} is floating")
                    elif pin == "CLK":
                        source = clock_source(net)
                        if source != cluster["clock"]:
                            faults.append(f"{stage}: {name}/CLK is on {source or 'no port'}, the plan {cluster['clock']}")
                    elif pin in ("SE", "SI"):
                        continue
                    else:
                        tie = driver(net)
                        if tie is None or not TIES.match(components[tie[0]]["master"]):
                            faults.append(f"{stage}: {name}/{pin} is not tied")
                elif net is not None:
                    loads = [(i, p) for i, p in nets.get(net, []) if (i, p) != (name, pin)]
                    if TIES.match(master):
                        read = [f"{i}/{p}" for i, p in loads if not i.startswith(SPARE_PREFIX)]
                    elif master.startswith("SDF"):
                        read = [f"{i}/{p}" for i, p in loads if i != "PIN"
                                and not (CHAIN_LOADS.match(components.get(i, {}).get("master", ""))
                                         and p in ("SI", "D", "A"))]
                    else:
                        read = [f"{i}/{p}" for i, p in loads]
                    if read:
                        faults.append(f"{stage}: {name}/{pin} is read by {read[0]}")
    for name in sorted(spares - counted):
        faults.append(f"{stage}: {name} is in no cluster of the plan")
    figures = {f"{stage}_spares": len(spares), f"{stage}_spare_area_um2": round(area, 3)}
    if taken:
        missing = sorted(set(taken) - spares)
        if missing:
            faults.append(f"{stage}: the taken spare {missing[0]} is not in the layout")
        figures[f"{stage}_spares_taken"] = len(set(taken) & spares)
    return faults, figures


def pending_rows(path):
    """The open items of a pending list: each row's key, the first word of a line, with the rest as its reason."""
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                key, _, reason = line.strip().partition(" ")
                rows[key] = reason.strip()
    return rows


def open_items(options, pending):
    """KIND=KEY options: a miss of KIND is open, not failed, while the pending list holds the row KEY."""
    items = {}
    rows = pending_rows(pending) if options else {}
    for option in options:
        kind, _, key = option.partition("=")
        if not kind or not key:
            raise Fault(f"--open {option}: KIND=KEY expected")
        items[kind] = key if key in rows else None
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF, chains stitched")
    parser.add_argument("--floorplan-def", required=True, help="DEF at the end of the floorplan")
    parser.add_argument("--config", required=True, help="the level's flow settings")
    parser.add_argument("--limits", required=True, help="the level's locked limits")
    parser.add_argument("--plan", required=True, help="plan.json of the floorplan sizes")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--lef", nargs="*", default=[], help="further LEF files, such as block abstracts")
    parser.add_argument("--spares", help="the level's spare plan: every spare is checked at the floorplan and in --def")
    parser.add_argument("--spares-taken", help="a change's list of the spares that it took, one name first on a line")
    parser.add_argument("--open", action="append", default=[], metavar="KIND=KEY",
                        help="a fault that begins with KIND is open while --pending holds the row KEY")
    parser.add_argument("--pending", default="signoff/pending", help="the project's list of open items")
    args = parser.parse_args()

    try:
        for path in (args.placed, args.floorplan_def, args.config, args.limits, args.plan):
            if not os.path.exists(path):
                raise Fault(f"no file {path}")
        lefs = [os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")]
        lefs += sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs += sorted(glob.glob(os.path.join(args.platform, "lef", "fake*.lef"))) + args.lef
        macros, layers = read_lef(lefs)
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        with open(args.plan) as handle:
            plan = json.load(handle)[args.design]
        placed, start = read_def(args.placed), read_def(args.floorplan_def)
        faults, figures = check(args.design, placed, start, macros, layers, read_settings(args.config), limits, plan)
        if args.spares:
            stage = "final" if "6_final" in os.path.basename(args.placed) else "placed"
            taken = []
            if args.spares_taken:
                with open(args.spares_taken) as handle:
                    taken = [line.split()[0] for line in handle if line.strip()]
            for stage, design in (("floorplan", start), (stage, placed)):
                spare_faults, spare_figures = check_spares(design, stage, args.spares, macros,
                                                           taken if design is placed else ())
                faults += spare_faults
                figures.update(spare_figures)
    except (Fault, OSError, KeyError, ValueError, AttributeError) as error:
        print(f"check_floorplan {args.design}: FAIL, cannot check: {error}")
        return 1

    try:
        items = open_items(args.open, args.pending)
    except (Fault, OSError) as error:
        print(f"check_floorplan {args.design}: FAIL, cannot read the open items: {error}")
        return 1
    for key, value in figures.items():
        print(f"{key} {value}")
    opened = []
    for fault in faults:
        kind = next((kind for kind, key in items.items() if key and fault.startswith(kind)), None)
        if kind:
            opened.append(fault)
            print(f"open: {fault} (pending row {items[kind]})")
        else:
            print(f"fault: {fault}")
    faults = [fault for fault in faults if fault not in opened]
    verdict = "FAIL" if faults else "OPEN" if opened else "PASS"
    print(f"check_floorplan {args.design}: {verdict}, {len(faults)} faults" + (f", {len(opened)} open" if opened else ""))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
