#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from release_tables import list_table  # noqa: E402

THREADS = 4
TIMEOUT = 1800                 # s, for the timing session
NEAR_PS = 30.0                 # endpoints closer than this to a setup failure are counted by unit
AREA_TOLERANCE = 0.01          # um2, against figures printed with two decimals

# CELL NAMES
# A family is the cell's name without drive, Vt and library suffix: AO32x1_ASAP7_75t_R is AO32, BUFx4f is BUF.
LIBRARY_NAME = re.compile(r"^(.*?)_ASAP7_75t_(R|L|SL|SRAM)$")
DRIVE = re.compile(r"^([A-Z0-9_]+?)x(p?\d+[a-z]*)$")
SCAN_TWIN = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}
BUFFERS = re.compile(r"^(BUF|HB\d)")
BUFFERS_INVERTERS = re.compile(r"^(BUF|HB\d|INV|CKINVDC)")
TIES = ("TIEHI", "TIELO")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SAME_FUNCTION = {"CKINVDC": "INV"}         # repair resizes across these families

# CELL CLASSES
# Select cells are the AND-OR and OR-AND cells whose first two groups both take two inputs or more: AO22, AO221,
# AO222, AO32, AO33, AO331, AO332, AOI22, OA22, OA222, OA33, OA331, OA332, OAI22 and the like. AO21, OA211 and
# their kind count as other logic.
CLASSES = (
    ("adders", "Adders and XOR", re.compile(r"^(FA|HA|MAJI?|XOR\d|XNOR\d)$")),
    ("registers", "Flops and latches", re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")),
    ("select", "Select cells", re.compile(r"^(AO|OA)I?[2-9][2-9]\d*$")),
    ("buffers", "Buffers and inverters", BUFFERS_INVERTERS),
    ("gates", "Clock gates", re.compile(r"^ICG")),
    ("other", "Other logic", re.compile(r"")),
)

# FLOW CATEGORIES
# Every routed instance falls in exactly one, by its name and master against the synthesized netlist. The names
# are those that the flow's hooks (scan swap and stitch, spares, clk_fab's delay chain, memory clock buffers) and
# the router's repair, tree and filler commands give. The last field tells whether sign-off's cell area counts them.
FLOW = (
    ("kept", "Synthesized, same master", lambda c: c.was == c.master and not c.block, True),
    ("scan", "Scan swap (twin of the same drive and Vt)",
     lambda c: c.was_family in SCAN_TWIN and c.master == c.twin, True),
    ("scan_sized", "Scan swap, then resized or another Vt",
     lambda c: c.was_family in SCAN_TWIN and c.family == SCAN_TWIN[c.was_family] and c.master != c.twin, True),
    ("up", "Synthesized, sized up", lambda c: c.resized and c.area > c.was_area + 1e-9, True),
    ("down", "Synthesized, sized down", lambda c: c.resized and c.area < c.was_area - 1e-9, True),
    ("vt", "Synthesized, another Vt or the same size", lambda c: c.resized and abs(c.area - c.was_area) <= 1e-9,
     True),
    ("ports", "Port buffers (input*, output*)",
     lambda c: c.added and re.match(r"^(input|output)\d+$", c.name) and BUFFERS.match(c.family), True),
    ("repair", "Repair buffers and inverters (rebuffer*, load_slew*)",
     lambda c: c.added and re.match(r"^(rebuffer|load_slew)\d+$", c.name) and BUFFERS_INVERTERS.match(c.family),
     True),
    ("remap", "Rebuilt logic (remap*)", lambda c: c.added and re.match(r"^remap\d+$", c.name), True),
    ("ties", "Tie cells split by repair, named after their load",
     lambda c: c.added and c.family in TIES and c.named_after_load, True),
    ("hold", "Hold buffers (hold*)", lambda c: c.added and re.match(r"^hold\d+$", c.name) and BUFFERS.match(c.family),
     True),
    ("tree", "Clock tree buffers (clkbuf_*)",
     lambda c: c.added and c.name.startswith("clkbuf_") and not re.match(r"^clkbuf_(fabric_delay|memory)_", c.name)
     and BUFFERS_INVERTERS.match(c.family), True),
    ("fabric", "clk_fab delay chain (clkbuf_fabric_delay_*)",
     lambda c: c.added and re.match(r"^clkbuf_fabric_delay_\d+$", c.name) and BUFFERS.match(c.family), True),
    ("memory_clock", "Memory clock buffers (clkbuf_memory_*)",
     lambda c: c.added and re.match(r"^clkbuf_memory_\d+$", c.name) and BUFFERS_INVERTERS.match(c.family), True),
    ("gates", "Clock gates added", lambda c: c.added and c.family.startswith("ICG"), True),
    ("lockups", "Lockup latches (scan_lockup_latch_*)",
     lambda c: c.added and re.match(r"^scan_lockup_latch_\d+_\d+$", c.name) and c.family in ("DLL", "DHL"), True),
    ("scan_trees", "scan_en and scan_mode buffer trees",
     lambda c: c.added and re.match(r"^scan_(enable|mode)_(leaf|trunk_\d+)_\d+_buffer$", c.name)
     and BUFFERS.match(c.family), True),
    ("spares", "Spare cells (spare_*)", lambda c: c.added and c.name.startswith("spare_"), True),
    ("taps", "Taps and end caps", lambda c: c.added and re.match(r"^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_", c.name)
     and c.family == "TAPCELL", False),
    ("fill", "Fill and decap cells", lambda c: c.added and c.name.startswith("FILLER_")
     and re.match(r"^(FILLER|DECAP)", c.family), False),
    ("blocks", "Macros and blocks", lambda c: c.was == c.master and c.block, False),
)
REMOVED = (
    ("removed_buffers", "Synthesized buffers removed", lambda kind: bool(BUFFERS.match(kind))),
    ("removed_ties", "Synthesized tie cells removed", lambda kind: kind in TIES),
    ("removed_logic", "Synthesized logic removed", lambda kind: not BUFFERS.match(kind) and kind not in TIES),
)


class Fault(Exception):
    pass


class Cell:
    def __init__(self, name, master, was, lef, synthesized):
        self.name, self.master, self.was = name, master, was
        self.family = family(master)
        self.area, self.block = lef[master]["area"], lef[master]["block"]
        self.added = was is None
        self.was_family = family(was) if was else None
        self.was_area = lef[was]["area"] if was else 0.0
        self.twin = twin(was) if was and self.was_family in SCAN_TWIN else None
        self.resized = bool(was) and master != was and \
            SAME_FUNCTION.get(self.family, self.family) == SAME_FUNCTION.get(self.was_family, self.was_family)
        load = re.match(r"^(.+)_\d+$", name)
        self.named_after_load = bool(load) and load.group(1) in synthesized


def family(master):
    match = LIBRARY_NAME.match(master)
    if not match:
        return master
    drive = DRIVE.match(match.group(1))
    return drive.group(1) if drive else match.group(1)


def twin(master):
    match = re.match(r"^(DFF[HL]QN)x(\d)_ASAP7_75t_(\w+)$", master)
    if not match:
        raise Fault(f"no scan twin for {master}")
    kind, drive, vt = match.groups()
    return f"{SCAN_TWIN[kind]}x{drive}_ASAP7_75t_{vt}"


def cell_class(master):
    name = family(master)
    for key, _, pattern in CLASSES:
        if pattern.match(name):
            return key


def plain(name):
    return name.replace("\\", "")


def need(path):
    if not os.path.isfile(path):
        raise Fault(f"{path}: missing")
    return path


# INPUTS
def read_lef(paths):
    masters = {}
    for path in paths:
        current = None
        definitions = False
        with open(need(path)) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    definitions = True
                elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    definitions = False
                elif definitions:
                    continue
                elif words[0] == "MACRO":
                    current = {"block": False}
                    masters[words[1]] = current
                elif current is not None and words[0] == "CLASS":
                    current["block"] = words[1] in ("BLOCK", "PAD", "RING", "COVER")
                elif current is not None and words[0] == "SIZE":
                    current["area"] = float(words[1]) * float(words[3])
    if not masters:
        raise Fault("the LEF files define no cell")
    missing = [name for name, master in masters.items() if "area" not in master]
    if missing:
        raise Fault(f"no SIZE for {', '.join(missing[:5])} in the LEF files")
    return masters


def read_netlist(path, lef):
    """Instances of a flat netlist with hierarchical names: {name: master}."""
    instance = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    instances = {}
    with open(need(path)) as handle:
        for line in handle:
            match = instance.match(line)
            if not match:
                continue
            master, name = match.group(1), plain(match.group(2))
            if master not in lef:
                raise Fault(f"{path}: no LEF for {master} of {name}")
            if name in instances:
                raise Fault(f"{path}: instance {name} twice")
            instances[name] = master
    if not instances:
        raise Fault(f"{path}: no instance")
    return instances


def read_cell_usage(path):
    """The flat count of the whole design that closes the statistics report: {master: (count, area)}."""
    masters = {}
    section = None
    with open(need(path)) as handle:
        for line in handle:
            header = re.match(r"\s*===\s*(.+?)\s*===", line)
            if header:
                section = header.group(1)
                continue
            if section != "design hierarchy":
                continue
            match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
            if match and match.group(3) != "cells":
                masters[match.group(3)] = (int(match.group(1)), float(match.group(2)))
    if not masters:
        raise Fault(f"{path}: no cell lines under '=== design hierarchy ==='")
    return masters


def read_units(path):
    units = {}
    with open(need(path)) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t")[:5] != ["unit", "cells", "registers", "macros", "cell_area_um2"]:
        raise Fault(f"{path}: not a unit table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            units[fields[0]] = (int(fields[1]), float(fields[4]))
        except (IndexError, ValueError):
            raise Fault(f"{path}:{number}: unreadable {line!r}")
    if "." not in units:
        raise Fault(f"{path}: no row for the whole level")
    return units


def read_summary(path):
    figures = {}
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
    for key in ("top", "cells", "registers", "cell_area_um2"):
        if key not in figures:
            raise Fault(f"{path}: no {key}")
    return figures


def read_def(path):
    """Design name, die in um and components {name: master}."""
    design, die, scale, declared = None, None, None, None
    components = {}
    inside = False
    pending = ""
    with open(need(path)) as handle:
        for line in handle:
            if not inside:
                words = line.split()
                if words[:1] == ["DESIGN"]:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    die = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)][:4]
                elif words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += line
            if ";" not in line:
                continue
            words = pending.split()
            pending = ""
            if words[0] != "-" or len(words) < 3:
                raise Fault(f"{path}: unreadable component {' '.join(words[:4])}")
            components[plain(words[1])] = words[2]
    if design is None or die is None or scale is None or declared is None:
        raise Fault(f"{path}: no DESIGN, UNITS, DIEAREA or COMPONENTS")
    if len(components) != declared:
        raise Fault(f"{path}: {len(components)} components read, {declared} declared")
    return design, [value / scale for value in die], components


def read_hold_classes(path):
    """The first list-table of the targets' hold file: {class: (buffers, area)}."""
    with open(need(path)) as handle:
        text = handle.read()
    title = re.match(r"\.\. list-table:: (.+)", text)
    if not title or "Hold buffers" not in title.group(1):
        raise Fault(f"{path}: no hold-buffer table")
    classes = {}
    for row in text.split("\n\n.. list-table::")[0].split("   * - ")[2:]:
        cells = [cell.strip() for cell in row.split("     - ")]
        try:
            classes[cells[0]] = (int(cells[1]), float(cells[2]))
        except (IndexError, ValueError):
            raise Fault(f"{path}: unreadable row {row.strip()!r}")
    if "total" not in classes:
        raise Fault(f"{path}: no total row")
    return classes


def read_signoff(path):
    with open(need(path)) as handle:
        figures = json.load(handle).get("figures", {})
    for key in ("cell_area_um2", "setup_slack_func_SS_ns"):
        if not isinstance(figures.get(key), (int, float)):
            raise Fault(f"{path}: no figure {key}")
    return figures


def read_plan(path, top):
    with open(need(path)) as handle:
        plan = json.load(handle)
    if top not in plan or "inputs" not in plan:
        raise Fault(f"{path}: no plan for {top}")
    return plan


def read_derates(path):
    """The SDC's late derates on every cell and net, as the timer takes them."""
    derates = {}
    with open(need(path)) as handle:
        for line in handle:
            match = re.match(r"\s*set_timing_derate\s+-late\s+-(cell|net)_delay\s+([\d.]+)\s*$", line)
            if match:
                derates[match.group(1)] = float(match.group(2))
    return derates


# UNITS
def first_level(name):
    return name.split("/")[0] if "/" in name else "(top)"


def merged_units(names):
    """Numbered siblings (u_slice_clock_gate_0 to _3) share one row."""
    groups = {}
    for name in names:
        match = re.match(r"^(.+_)\d+$", name)
        groups.setdefault(match.group(1) + "*" if match else name, []).append(name)
    return {member: row if len(members) > 1 else member for row, members in groups.items() for member in members}


def unit_table(synthesized, lef, units, summary, usage, paths):
    cells = {name: master for name, master in synthesized.items() if not lef[master]["block"]}
    mapping = merged_units({first_level(name) for name in cells})
    rows = {}
    for name, master in cells.items():
        row = rows.setdefault(mapping[first_level(name)],
                              {"cells": 0, "flops": 0, "twins": 0.0, **{key: 0.0 for key, *_ in CLASSES}})
        kind = cell_class(master)
        row["cells"] += 1
        row[kind] += lef[master]["area"]
        row["flops"] += kind == "registers"
        if family(master) in SCAN_TWIN:
            row["twins"] += lef[twin(master)]["area"] - lef[master]["area"]
    for row in rows.values():
        row["total"] = sum(row[key] for key, *_ in CLASSES)

    # CHECKS AGAINST THE SYNTHESIS REPORTS
    total = sum(row["total"] for row in rows.values())
    if abs(total - float(summary["cell_area_um2"])) > AREA_TOLERANCE:
        raise Fault(f"the units add up to {total:.3f} um2, {paths['summary']} gives {summary['cell_area_um2']}")
    registers = sum(row["flops"] for row in rows.values())
    if (len(cells), registers) != (int(summary["cells"]), int(summary["registers"])):
        raise Fault(f"the netlist has {len(cells)} cells and {registers} registers, {paths['summary']} "
                    f"{summary['cells']} and {summary['registers']}")
    counted = {}
    for master in synthesized.values():
        counted[master] = counted.get(master, 0) + 1
    for master in sorted(set(counted) | set(usage)):
        number, area = usage.get(master, (0, 0.0))
        if number != counted.get(master, 0):
            raise Fault(f"{paths['usage']} counts {number} {master}, the netlist {counted.get(master, 0)}")
        # The report's Liberty areas must equal the LEF sizes that the routed level is measured by.
        if master in lef and not lef[master]["block"] and abs(area - number * lef[master]["area"]) > 0.0006:
            raise Fault(f"{paths['usage']} gives {area} um2 for {number} {master}, the LEF "
                        f"{number * lef[master]['area']:.4f}")

    # Each first-level unit of units.tsv is rounded to 0.01 um2, and the top's own cells are what is left.
    expected = {}
    for unit, (number, area) in units.items():
        if unit != "." and "/" not in unit:
            row = expected.setdefault(mapping.get(unit, unit), [0, 0.0, 0])
            row[0] += number
            row[1] += area
            row[2] += 1
    whole = units["."]
    top = [whole[0] - sum(row[0] for row in expected.values()), whole[1] - sum(row[1] for row in expected.values()),
           len(expected) + 1]
    if top[0]:
        expected["(top)"] = top
    for unit in sorted(set(expected) | set(rows)):
        number, area, rounded = expected.get(unit, (0, 0.0, 1))
        row = rows.get(unit, {"cells": 0, "total": 0.0})
        if number != row["cells"] or abs(area - row["total"]) > 0.006 * rounded:
            raise Fault(f"unit {unit}: {paths['units']} gives {number} cells of {area:.2f} um2, "
                        f"the netlist {row['cells']} of {row['total']:.3f}")
    return rows


# FLOW
def flow_table(synthesized, routed, lef):
    synthesized_names = set(synthesized)
    rows = {key: {"cells": 0, "area": 0.0, "change": 0.0, "twin": 0.0} for key, *_ in FLOW + REMOVED}
    unclassed, doubled = [], []
    for name, master in routed.items():
        if master not in lef:
            raise Fault(f"no LEF for {master} of {name}")
        cell = Cell(name, master, synthesized.get(name), lef, synthesized_names)
        matched = [key for key, _, test, _ in FLOW if test(cell)]
        if len(matched) != 1:
            (doubled if matched else unclassed).append(f"{name} ({master}{': ' if matched else ''}"
                                                       f"{', '.join(matched)})")
            continue
        row = rows[matched[0]]
        row["cells"] += 1
        row["area"] += cell.area
        row["change"] += cell.area - cell.was_area
        if cell.twin:
            row["twin"] += lef[cell.twin]["area"] - cell.was_area
    if unclassed:
        raise Fault(f"no category takes {len(unclassed)} of the routed instances, such as {', '.join(unclassed[:5])}")
    if doubled:
        raise Fault(f"more than one category takes {len(doubled)} of the routed instances, such as "
                    f"{', '.join(doubled[:5])}")
    for name, master in synthesized.items():
        if name in routed:
            continue
        if lef[master]["block"]:
            raise Fault(f"the block {name} ({master}) is not in the routed database")
        key = next(key for key, _, test in REMOVED if test(family(master)))
        rows[key]["cells"] += 1
        rows[key]["area"] += lef[master]["area"]
        rows[key]["change"] -= lef[master]["area"]
    return rows


# TIMING
def run_timer(args):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "area_slack.tcl")
    pins, ends, log = (os.path.join(args.out, name) for name in ("slack_pins.tsv", "slack_ends.tsv", "slack.log"))
    for path in (pins, ends):
        if os.path.exists(path):
            os.remove(path)
    for path in args.liberty + [args.sdc, args.spef]:
        need(path)
    environment = dict(os.environ)
    environment.update({
        "TARGETS_LEFS": " ".join(args.lef),
        "TARGETS_LIBS": " ".join(args.liberty),
        "TARGETS_DEF": args.def_file,
        "TARGETS_SDC": args.sdc,
        "TARGETS_SPEF": args.spef,
        "AREA_PINS": pins,
        "AREA_ENDS": ends,
    })
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.threads), script]
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise Fault(f"the timing session ran past {TIMEOUT} s")
    with open(log, "w") as handle:
        handle.write(run.stdout + run.stderr)
    lines = [line.split()[1:] for line in run.stdout.splitlines() if line.startswith("AREA ")]
    if run.returncode != 0 or not lines or lines[-1] != ["done"]:
        errors = [line for line in (run.stdout + run.stderr).splitlines() if "ERROR" in line or "Error" in line]
        raise Fault(f"the timing session failed (exit {run.returncode}, log {log}): {' '.join(errors[:2])}")
    counts = {fields[0]: int(fields[1]) for fields in lines[:-1]}
    return read_slacks(pins, counts.get("pins")), read_slacks(ends, counts.get("endpoints"))


def read_slacks(path, expected):
    rows = []
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise Fault(f"{path}:{number}: not three fields: {line.strip()!r}")
            slack = None
            if fields[2] not in ("INF", "-INF"):
                try:
                    slack = float(fields[2])
                except ValueError:
                    raise Fault(f"{path}:{number}: no slack: {line.strip()!r}")
            rows.append((plain(fields[0]), fields[1], slack))
    if not rows or len(rows) != expected:
        raise Fault(f"{path}: {len(rows)} rows, the session wrote {expected}")
    return rows


def slack_table(pins, ends, synthesized, routed, lef):
    cells = {name: master for name, master in routed.items() if not PHYSICAL.match(family(master))}
    mapping = merged_units({first_level(name) if "/" in name or not lef[master]["block"] else name
                            for name, master in cells.items()})

    def unit(name):
        if not name:
            return "(ports)"
        if "/" in name:
            return mapping[first_level(name)]
        if lef[cells[name]]["block"]:
            return mapping[name]
        return "(top)" if name in synthesized else "(flow cells)"

    rows = {}
    for name, master in cells.items():
        row = rows.setdefault(unit(name), {"cells": 0, "area": 0.0, "worst": None, "ends": 0, "near": 0,
                                           "worst_end": None})
        row["cells"] += 1
        row["area"] += 0.0 if lef[master]["block"] else lef[master]["area"]
    for name, _, slack in pins + ends:
        if name and name not in cells:
            raise Fault(f"the timer names an instance {name} that the DEF does not hold")
    for name, _, slack in pins:
        row = rows[unit(name)]
        if slack is not None and (row["worst"] is None or slack < row["worst"]):
            row["worst"] = slack
    for name, _, slack in ends:
        row = rows.setdefault(unit(name), {"cells": 0, "area": 0.0, "worst": None, "ends": 0, "near": 0,
                                           "worst_end": None})
        if slack is None:
            continue
        row["ends"] += 1
        row["near"] += slack < NEAR_PS
        if row["worst_end"] is None or slack < row["worst_end"]:
            row["worst_end"] = slack
    return rows


# OUTLINE
def outline_table(plan, top, die, routed, lef, unit_rows, flow_rows, routed_cells):
    prefix = "slice" if top == "dpd_slice" else "tile"
    given, level = plan["inputs"], plan[top]
    for key in ("std_area", "scan_area", "tap_area", "macro_area"):
        if f"{prefix}_{key}" not in given:
            raise Fault(f"the plan has no input {prefix}_{key}")
    if [round(value, 3) for value in level["die"]] != [round(value, 3) for value in die]:
        raise Fault(f"the DEF's die {die} is not the plan's {level['die']}")
    core = level["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = 0.0
    if top == "dpd_tile":
        width, height = level["slice_size"]
        blocked = 4 * width * height + 3 * level["channel"] * height
    keepout, target = level["keepout_area"], level["target_utilization"]

    synthesized = sum(row["total"] for row in unit_rows.values())
    twins = sum(row["twins"] for row in unit_rows.values())
    macros = sum(lef[master]["area"] for master in routed.values() if lef[master]["block"] and master != "dpd_slice")
    planned = [given[f"{prefix}_std_area"], given[f"{prefix}_scan_area"], 0.0, given[f"{prefix}_tap_area"],
               given[f"{prefix}_macro_area"]]
    measured = [synthesized, twins, routed_cells - synthesized - twins, flow_rows["taps"]["area"], macros]
    free = core_area - blocked - keepout
    rows = [
        ["Standard cells as synthesized", planned[0], measured[0]],
        ["Scan twins", planned[1], measured[1]],
        ["Rest of the flow's changes (routed, less synthesized and twins)", None, measured[2]],
        ["Taps and end caps", planned[3], measured[3]],
        ["Macros" + (" (slices apart)" if blocked else ""), planned[4], measured[4]],
        ["Placed in the core", sum(planned), sum(measured)],
        ["Core", core_area, core_area],
    ]
    if blocked:
        rows.append(["Slices and channels (4 slices, 3 channels of the slice height)", blocked, blocked])
    rows += [
        ["Keep-out beside macros", keepout, keepout],
        ["Left for cells and macros", free, free],
        ["Utilization (%)", 100 * sum(planned) / free, 100 * sum(measured) / free],
        [f"{'Top area' if blocked else 'Core'} needed at {target:.0%}, keep-out included",
         sum(planned) / target + keepout, sum(measured) / target + keepout],
        [f"Die ({die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um)", (die[2] - die[0]) * (die[3] - die[1]),
         (die[2] - die[0]) * (die[3] - die[1])],
    ]
    return rows


# OUTPUT
def area(value):
    return "-" if value is None else f"{value:.2f}"


def ps(value):
    return "-" if value is None else f"{value:.1f}"


def write_tsv(path, header, rows):
    with open(path, "w") as handle:
        for row in [header] + rows:
            handle.write("\t".join(str(cell) for cell in row) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Cell area of a routed level by synthesized unit and class, what "
                                                 "the flow adds, setup slack by unit and the outline's inputs")
    parser.add_argument("--level", required=True, help="name in the titles, such as dpd_slice_c0")
    parser.add_argument("--top", required=True, choices=("dpd_slice", "dpd_tile"), help="design and plan entry")
    parser.add_argument("--netlist", required=True, help="synthesized flat netlist")
    parser.add_argument("--cell-usage", required=True, help="synthesis statistics report")
    parser.add_argument("--units", required=True, help="synthesized counts by instance path")
    parser.add_argument("--summary", required=True, help="synthesis summary")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="parasitics of the routed DEF")
    parser.add_argument("--sdc", required=True, help="func constraints")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and blocks")
    parser.add_argument("--liberty", action="append", required=True, help="SS Liberty of cells, macros and blocks")
    parser.add_argument("--hold-classes", required=True, help="hold-buffer table of the project's targets")
    parser.add_argument("--signoff-report", required=True, help="sign-off's report.json of the level")
    parser.add_argument("--plan", required=True, help="plan.json of the floorplan sizes")
    parser.add_argument("--threads", type=int, default=THREADS)
    parser.add_argument("--out", required=True, help="folder for the TSV tables and the timing files")
    args = parser.parse_args()
    paths = {"summary": args.summary, "usage": args.cell_usage, "units": args.units}
    tables = []

    try:
        lef = read_lef(args.lef)
        synthesized = read_netlist(args.netlist, lef)
        usage = read_cell_usage(args.cell_usage)
        units = read_units(args.units)
        summary = read_summary(args.summary)
        design, die, routed = read_def(args.def_file)
        hold = read_hold_classes(args.hold_classes)
        signoff = read_signoff(args.signoff_report)
        plan = read_plan(args.plan, args.top)
        derates = read_derates(args.sdc)
        if summary["top"] != args.top or design != args.top:
            raise Fault(f"the summary is of {summary['top']} and the DEF of {design}, not {args.top}")
        os.makedirs(args.out, exist_ok=True)

        # SYNTHESIZED UNITS
        unit_rows = unit_table(synthesized, lef, units, summary, usage, paths)
        total = sum(row["total"] for row in unit_rows.values())
        whole = {key: sum(row[key] for row in unit_rows.values())
                 for key in ["cells", "flops", "twins", "total"] + [key for key, *_ in CLASSES]}
        rows = []
        for unit in sorted(unit_rows, key=lambda unit: (unit == "(top)", unit)) + ["total"]:
            row = unit_rows.get(unit, whole)
            rows.append([unit, row["cells"], row["flops"], *[area(row[key]) for key, *_ in CLASSES],
                         area(row["total"]), f"{100 * row['total'] / total:.1f}%", area(row["twins"])])
        tables.append(("area_units.tsv", f"Synthesized cell area of ``{args.level}`` by unit and class (um2)",
                       ["Unit", "Cells", "Registers", *[label for _, label, _ in CLASSES], "Total", "Share",
                        "Scan twins add"], rows))

        # FLOW
        flow_rows = flow_table(synthesized, routed, lef)
        routed_cells = sum(flow_rows[key]["area"] for key, _, _, counted in FLOW if counted)
        changes = sum(flow_rows[key]["change"] for key, _, _, counted in FLOW if counted) + \
            sum(flow_rows[key]["change"] for key, *_ in REMOVED)
        if abs(total + changes - routed_cells) > AREA_TOLERANCE:
            raise Fault(f"synthesized {total:.3f} and changes {changes:+.3f} um2 do not give the routed "
                        f"{routed_cells:.3f}")
        if abs(routed_cells - signoff["cell_area_um2"]) > AREA_TOLERANCE:
            raise Fault(f"the routed cells add up to {routed_cells:.3f} um2, {args.signoff_report} gives "
                        f"cell_area_um2 {signoff['cell_area_um2']:.3f}")
        rows = [["Synthesized cells", whole["cells"], area(total), "", "yes"]]
        for key, label, _, counted in FLOW:
            row = flow_rows[key]
            if key == "scan_sized" and row["cells"]:
                label += f" (twin {row['twin']:+.2f}, sizing {row['change'] - row['twin']:+.2f})"
            rows.append([label, row["cells"], area(row["area"]), f"{row['change']:+.2f}" if counted else "",
                         "yes" if counted else "no"])
        for key, label, _ in REMOVED:
            row = flow_rows[key]
            rows.append([label, row["cells"], area(row["area"]), f"{row['change']:+.2f}", "yes"])
        rows.append(["Routed cell area", "", area(routed_cells), f"{changes:+.2f}", "yes"])
        tables.append(("area_flow.tsv", f"From synthesis to the routed ``{args.level}``",
                       ["Category", "Cells", "Area (um2)", "Change (um2)", "In sign-off's cell area"], rows))

        # HOLD CLASSES
        buffers = flow_rows["hold"]
        if hold["total"][0] != buffers["cells"] or abs(hold["total"][1] - buffers["area"]) > 0.06:
            raise Fault(f"{args.hold_classes} holds {hold['total'][0]} buffers of {hold['total'][1]} um2, the DEF "
                        f"{buffers['cells']} of {buffers['area']:.2f}")
        tables.append(("area_hold.tsv", f"Hold buffers of ``{args.level}`` by class, from the targets' table "
                                        f"{os.path.basename(args.hold_classes)}", ["Class", "Buffers", "Area (um2)"],
                       [[name, number, f"{value:.1f}"] for name, (number, value) in hold.items()]))

        # OUTLINE
        rows = [[label, area(plan_value), area(value)] for label, plan_value, value in
                outline_table(plan, args.top, die, routed, lef, unit_rows, flow_rows, routed_cells)]
        outline = ("area_outline.tsv", f"Outline inputs of ``{args.level}`` against the plan (um2)",
                   ["Figure", "Plan", args.level], rows)

        # SLACK
        pins, ends = run_timer(args)
        slack_rows = slack_table(pins, ends, synthesized, routed, lef)
        worst = min(slack for _, _, slack in ends if slack is not None)
        rows = []
        for unit in sorted(slack_rows, key=lambda unit: (unit.startswith("("), unit)):
            row = slack_rows[unit]
            rows.append([unit, row["cells"], area(row["area"]), ps(row["worst"]), row["ends"], row["near"],
                         ps(row["worst_end"])])
        tables.append(("area_slack.tsv", f"Setup slack at SS by unit, ``{args.level}`` "
                                         f"({os.path.basename(args.sdc)}, {os.path.basename(args.spef)})",
                       ["Unit", "Routed cells", "Cell area (um2)", "Worst slack through (ps)", "Endpoints",
                        f"Endpoints below {NEAR_PS:.0f} ps", "Worst endpoint (ps)"], rows))
        tables.append(outline)
    except Fault as fault:
        print(f"area_breakdown: {args.level}: {fault}", file=sys.stderr)
        return 1

    for name, title, header, rows in tables:
        write_tsv(os.path.join(args.out, name), header, rows)
    reference = 1000 * signoff["setup_slack_func_SS_ns"]
    derated = ", ".join(f"{kind} delays by {value}" for kind, value in sorted(derates.items())) or "nothing"
    notes = {
        "area_units.tsv": "Cell areas are the LEF SIZE of each master, for synthesized and routed cells alike. The "
                          "statistics report's Liberty area equals it for every synthesized cell.",
        "area_flow.tsv": f"Sign-off's cell_area_um2 is {signoff['cell_area_um2']:.2f} um2: the routed cells without "
                         "taps, end caps, fill, decaps and blocks.",
        "area_slack.tsv": f"The SDC derates late {derated}. Worst setup slack at SS {worst:.1f} ps, sign-off's "
                          f"{reference:.1f} ps ({worst - reference:+.1f} ps).",
    }
    for name, title, header, rows in tables:
        print(list_table(title, header, rows))
        if name in notes:
            print(notes[name] + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
