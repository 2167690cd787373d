#!/usr/bin/env python3
"""Reads a level's hand-off views back and holds each of them to the level's netlist."""

import argparse
import fnmatch
import hashlib
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat import Fault, check_spef, libraries

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
LIBERTY_MODES = {"func": "", "shift": "_shift"}
SDC_SETS = {"func": ("func",), "shift": ("shift",), "scan_en": ("shift", "scan_en")}
MACROS = ("fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64")
CELL_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")
TECH_LEF = "asap7_tech_1x_201209.lef"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "bidirect": "inout", "tristate": "output"}

# Any warning or error in a session is a fault, since the views must read clean.
SESSION_FAULT = re.compile(r"\[(WARNING|ERROR)|^Error|^Warning")
HELPER = re.compile(r"/opt/signoff|at_mean_arrival|mean_clock_arrival|^\s*source\s", re.M)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def session(args, part, env_extra, name):
    out = os.path.join(args.work, f"{name}.tsv")
    log = os.path.join(args.work, f"{name}.log")
    if os.path.exists(out):
        os.remove(out)
    env = dict(os.environ, HANDOFF_PART=part, HANDOFF_LEVEL=args.level, HANDOFF_OUT=out,
               HANDOFF_TECH_LEF=os.path.join(args.platform, "lef", TECH_LEF), **env_extra)
    command = [args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", args.script]
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Fault(f"session {name} timed out after {args.timeout} s") from None
        except OSError as error:
            raise Fault(f"session {name} did not start: {error}") from None
    faults = [line.rstrip() for line in open(log, errors="replace") if SESSION_FAULT.search(line)]
    if code != 0 or faults or not os.path.exists(out):
        raise Fault(f"session {name} ended with {code}: " + ("; ".join(faults[:5]) or f"see {log}"))
    rows = [line.rstrip("\n").split("\t") for line in open(out)]
    return rows


def without_buses(names):
    """Drops the bus names that the timer lists beside their bits."""
    return {name for name in names if not any(other.startswith(name + "[") for other in names)}


def lef_size(path):
    text = open(path, errors="replace").read()
    found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not found:
        raise Fault(f"{path} has no SIZE")
    return float(found.group(1)), float(found.group(2))


def read_gds(path):
    try:
        import klayout.db as kdb
    except ImportError:
        raise Fault("the klayout module is missing: run the read-back with $PYTHON_EXE") from None
    layout = kdb.Layout()
    layout.read(path)
    return layout


def own_shapes(layout, cell):
    """Shapes per layer in the cell itself, and its child instances: a fingerprint of one level of hierarchy."""
    counts = {str(layout.get_info(index)): cell.shapes(index).size() for index in layout.layer_indexes()}
    counts = {layer: count for layer, count in counts.items() if count}
    return counts, cell.child_instances()


def side_of(box, width, height):
    x1, y1, x2, y2 = box
    sides = [name for name, touches in (("west", x1 == 0), ("east", x2 == width), ("south", y1 == 0),
                                        ("north", y2 == height)) if touches]
    return sides[0] if len(sides) == 1 else ("corner" if sides else "inside")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True, help="the level's hand-off folder")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True, help="folder for the sessions' logs")
    parser.add_argument("--lef", help="a LEF to read in place of the folder's own")
    parser.add_argument("--macro-views", help="hand-off folder of a block that the netlist instantiates")
    parser.add_argument("--contains", action="append", default=[], metavar="CELL=COUNT",
                        help="a block whose GDS must be merged into the level's, and its instance count")
    parser.add_argument("--supply-layers", required=True, help="layers of the supply pins, comma-separated")
    parser.add_argument("--empty-cells", default="fake*", help="pattern of cells that may be empty in the GDS")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                          "handoff_read.tcl"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--record", help="default: readback.txt in the hand-off folder")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    level, folder = args.level, args.dir
    record = args.record or os.path.join(folder, "readback.txt")
    read, unread, faults = [], [], []

    def view(suffix):
        return os.path.join(folder, f"{level}{suffix}")

    files = {"gds": view(".gds"), "lef": args.lef or view(".lef"), "netlist": view(".v")}
    files.update({f"lib{tag}_{corner}": view(f"{tag}_{corner}.lib") for tag in LIBERTY_MODES.values()
                  for corner in CORNERS})
    files.update({f"spef_{corner}": view(f"_{corner}.spef") for corner in CORNERS})
    files.update({f"sdc_{mode}": view(f".{mode}.sdc") for mode in (*MODES, "scan_en")})

    try:
        missing = [path for path in files.values() if not os.path.isfile(path) or os.path.getsize(path) == 0]
        if missing:
            raise Fault("missing or empty view: " + ", ".join(missing))

        # CONSTRAINTS, STANDALONE
        for mode in (*MODES, "scan_en"):
            text = open(files[f"sdc_{mode}"], errors="replace").read()
            found = HELPER.search(text)
            if found:
                faults.append(f"{level}.{mode}.sdc still needs the sign-off helper: {found.group(0).strip()}")

        # PARASITICS
        # The kit has one extraction rule set, so each corner's SPEF must be the same extraction.
        sums = {corner: digest(files[f"spef_{corner}"]) for corner in CORNERS}
        if len(set(sums.values())) != 1:
            faults.append("the corners' SPEF files differ, though the kit has one extraction: "
                          + ", ".join(f"{corner} {value[:12]}" for corner, value in sums.items()))
        head = open(files["spef_slow"], errors="replace").read(4096)
        design = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', head, re.M)
        if not design or design.group(1) != level:
            faults.append(f"{level}_slow.spef is not the parasitics of {level}")
        check_spef(files["spef_slow"], f"{level}_slow.spef")

        # LEF AND LIBERTY
        # Each mode's views are read in a session of their own, since they define the same cell.
        # Both sessions read the same LEF, so its rows are taken from the first alone.
        rows = []
        for mode, tag in LIBERTY_MODES.items():
            found = session(args, "views", {"HANDOFF_LEF": files["lef"], "HANDOFF_LIB_TAG": tag,
                                            **{f"HANDOFF_LIB_{corner}": files[f"lib{tag}_{corner}"]
                                               for corner in CORNERS}}, f"views_{mode}")
            rows += found if not rows else [row for row in found if row[0] == "libpin"]
        dbu = int(next(row[1] for row in rows if row[0] == "dbu"))
        width, height = (int(value) for value in next(row[1:3] for row in rows if row[0] == "size"))
        macro_class = next(row[3] for row in rows if row[0] == "size")
        pins = defaultdict(lambda: {"io": None, "use": None, "shapes": []})
        for row in (row for row in rows if row[0] == "pin"):
            pin = pins[row[1]]
            pin["io"], pin["use"] = DIRECTIONS.get(row[2], row[2]), row[3]
            pin["shapes"].append((row[4], tuple(int(value) for value in row[5:9])))
        obstructions = defaultdict(list)
        for row in (row for row in rows if row[0] == "obs"):
            obstructions[row[1]].append(tuple(int(value) for value in row[2:6]))
        lib_pins = {f"{tag}_{corner}": {} for tag in LIBERTY_MODES.values() for corner in CORNERS}
        for row in (row for row in rows if row[0] == "libpin"):
            lib_pins[row[1]][row[2]] = DIRECTIONS.get(row[3], row[3])

        # NETLIST, PARASITICS AND CONSTRAINTS
        cell_lefs = [os.path.join(args.platform, "lef", name) for name in CELL_LEFS]
        cell_lefs += [os.path.join(args.platform, "lef", f"{macro}.lef") for macro in MACROS]
        cell_libs = libraries(args.platform, "SS")
        if args.macro_views:
            block = os.path.basename(os.path.normpath(args.macro_views))
            cell_lefs.append(os.path.join(args.macro_views, f"{block}.lef"))
            cell_libs.append(os.path.join(args.macro_views, f"{block}_slow.lib"))
        netlist_env = {"HANDOFF_CELL_LEFS": " ".join(cell_lefs), "HANDOFF_CELL_LIBS": " ".join(cell_libs),
                       "HANDOFF_NETLIST": files["netlist"]}
        sessions = {}
        for mode, sdcs in SDC_SETS.items():
            extra = {"HANDOFF_SDC": " ".join(files[f"sdc_{name}"] for name in sdcs)}
            if mode == "func":
                extra["HANDOFF_SPEF"] = files["spef_slow"]
            sessions[mode] = session(args, "netlist", {**netlist_env, **extra}, f"netlist_{mode}")
        ports = {row[1]: DIRECTIONS.get(row[2], row[2]) for row in sessions["func"] if row[0] == "port"}
        ports = {name: ports[name] for name in without_buses(set(ports))}
        clocks = {mode: next(row[1] for row in sessions[mode] if row[0] == "clocks") for mode in SDC_SETS}
        scan_en_case = next(row[1] for row in sessions["scan_en"] if row[0] == "scan_en")
        if scan_en_case != "free":
            faults.append(f"scan_en is held at {scan_en_case} after {level}.scan_en.sdc")
        annotation = [row for row in sessions["func"] if row[0] in ("unannotated", "partial", "unread")]
        if not any(row[0] == "spef" for row in sessions["func"]):
            faults.append("the SPEF was not read")
        for kind, name, *rest in annotation:
            if kind == "unread":
                faults.append(f"annotation report line not understood: {name}")
            elif int(rest[0]) > 0:
                faults.append(f"{kind} driver {name} with {rest[0]} loads after reading the SPEF")
        dangling = sum(1 for row in annotation if row[0] != "unread" and row[2] == "0")
        rams = next((row[1:4] for row in sessions["func"] if row[0] == "rams"), None)

        # GDS
        layout = read_gds(files["gds"])
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [level]:
            raise Fault(f"the GDS's top cells are {tops}, not {level}")
        top = layout.top_cells()[0]
        box = top.dbbox()
        gds_box = (box.left, box.bottom, box.right, box.top)
        layers = sum(1 for index in layout.layer_indexes()
                     if any(not layout.cell(cell).shapes(index).is_empty() for cell in range(layout.cells())))
        empty = sorted(layout.cell(cell).name for cell in range(layout.cells()) if layout.cell(cell).bbox().empty())
        contained = []
        for entry in args.contains:
            name, _, count = entry.partition("=")
            cell = layout.cell(name)
            if cell is None or cell.bbox().empty():
                faults.append(f"the GDS holds no layout of {name}")
                continue
            placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
            if placed != int(count):
                faults.append(f"the GDS places {name} {placed} times, not {count}")
            if not args.macro_views:
                raise Fault(f"--macro-views is needed to compare {name}")
            block_size = lef_size(os.path.join(args.macro_views, f"{name}.lef"))
            size = (cell.dbbox().width(), cell.dbbox().height())
            if any(abs(a - b) > 0.001 for a, b in zip(size, block_size)):
                faults.append(f"{name} in the GDS is {size[0]:.3f} x {size[1]:.3f} um, its LEF "
                              f"{block_size[0]:.3f} x {block_size[1]:.3f} um")
            block_layout = read_gds(os.path.join(args.macro_views, f"{name}.gds"))
            if own_shapes(layout, cell) != own_shapes(block_layout, block_layout.top_cells()[0]):
                faults.append(f"{name} in the GDS differs from its own hand-off GDS")
                continue
            contained.append(f"{name} placed {placed} times, {size[0]:.3f} x {size[1]:.3f} um, "
                             f"the same shapes and instances as {name}.gds")
        for name in empty:
            if not fnmatch.fnmatch(name, args.empty_cells):
                faults.append(f"cell {name} is empty in the GDS")
    except (StopIteration, ValueError, IndexError) as error:
        faults.append(f"a session's output could not be read: {error!r}")
        write_record(record, level, read, unread, faults)
        return 1
    except Fault as fault:
        faults.append(str(fault))
        write_record(record, level, read, unread, faults)
        return 1

    # COMPARISONS
    size_um = (width / dbu, height / dbu)
    if any(abs(a - b) > 0.001 for a, b in zip(gds_box, (0, 0) + size_um)):
        faults.append(f"the GDS spans ({gds_box[0]:.3f}, {gds_box[1]:.3f}) to ({gds_box[2]:.3f}, {gds_box[3]:.3f}) um, "
                      f"the LEF 0 0 to {size_um[0]:.3f} {size_um[1]:.3f}")
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    compare(faults, "LEF", {name: pin["io"] for name, pin in signal.items()}, ports)
    for key, pins_ in lib_pins.items():
        names = without_buses(set(pins_))
        compare(faults, f"{key.lstrip('_')} Liberty", {name: pins_[name] for name in names}, ports)
    supply_layers = {}
    for name, use in SUPPLIES.items():
        if name not in pins or pins[name]["use"] != use:
            faults.append(f"the LEF has no {use} pin {name}")
            continue
        supply_layers[name] = Counter(layer for layer, _ in pins[name]["shapes"])
        wanted = set(args.supply_layers.split(","))
        if set(supply_layers[name]) != wanted:
            faults.append(f"{name} has shapes on {sorted(supply_layers[name])}, not on {sorted(wanted)}")
    extra_supplies = [name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND") and name not in SUPPLIES]
    if extra_supplies:
        faults.append(f"supply pins that the level does not have: {extra_supplies}")

    # RECORD
    by_side = Counter()
    for pin in signal.values():
        boxes = [shape for _, shape in pin["shapes"]]
        outline = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        layer = "/".join(sorted({layer for layer, _ in pin["shapes"]}))
        by_side[(side_of(outline, width, height), layer)] += 1
    whole = {layer: any(b == (0, 0, width, height) for b in boxes) for layer, boxes in obstructions.items()}
    read.append(f"{os.path.basename(files['lef'])}: openroad read_lef, macro {level} CLASS {macro_class}, "
                f"SIZE {size_um[0]:.3f} x {size_um[1]:.3f} um, {len(signal)} signal pins")
    read.append("  signal pins by side and layer: " + ", ".join(
        f"{side} {layer} {count}" for (side, layer), count in sorted(by_side.items())))
    read.append("  supply pins: " + "; ".join(
        f"{name} " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers_.items()))
        for name, layers_ in supply_layers.items()) + " (shapes)")
    read.append("  obstructions: " + ", ".join(
        f"{layer}{'' if whole[layer] else ' (part)'}" for layer in sorted(obstructions)))
    for tag in LIBERTY_MODES.values():
        for corner in CORNERS:
            read.append(f"{level}{tag}_{corner}.lib: openroad read_liberty -corner {corner}, "
                        f"cell {level}{tag}_{corner}/{level}, {len(without_buses(set(lib_pins[f'{tag}_{corner}'])))} pins")
    read.append(f"{level}.v: openroad read_verilog and link_design, {len(ports)} ports "
                f"({sum(1 for d in ports.values() if d == 'input')} in, "
                f"{sum(1 for d in ports.values() if d == 'output')} out), equal to the LEF's and each Liberty's pins")
    read.append(f"{level}_slow.spef: openroad read_spef on the netlist, every line parsed; {dangling} drivers "
                f"without a load are unannotated, every loaded net is")
    unread.append(f"{level}_typ.spef, {level}_fast.spef: not read by the timer; byte for byte the slow file "
                  f"(sha256 {sums['slow'][:12]}), since the kit has one extraction rule set")
    if rams:
        read.append(f"  {rams[0]} SRAMs: {rams[1]} paths from an input into one and {rams[2]} from one to an output "
                    f"in the func mode at SS")
    for mode in MODES:
        read.append(f"{level}.{mode}.sdc: openroad read_sdc on the netlist without the sign-off helper, "
                    f"no warning, {clocks[mode]} clocks")
    read.append(f"{level}.scan_en.sdc: openroad read_sdc after {level}.shift.sdc, no warning, "
                f"{clocks['scan_en']} clocks, scan_en free")
    read.append(f"{level}.gds: KLayout, top cell {level}, {gds_box[2] - gds_box[0]:.3f} x {gds_box[3] - gds_box[1]:.3f} um "
                f"from the origin, {layers} layers with shapes, {layout.cells()} cells")
    for line in contained:
        read.append(f"  {line}")
    if empty:
        read.append(f"  empty cells (the kit's memory abstracts have no layout): {', '.join(empty)}")
    unread.append("GDS against the LEF pin by pin, DRC and LVS of the views, Liberty timing values against sign-off")
    write_record(record, level, read, unread, faults)
    return 1 if faults else 0


def compare(faults, view, pins, ports):
    for name in sorted(set(ports) - set(pins)):
        faults.append(f"the {view} lacks port {name}")
    for name in sorted(set(pins) - set(ports)):
        faults.append(f"the {view} pin {name} is no port of the netlist")
    for name in sorted(set(pins) & set(ports)):
        if pins[name] != ports[name]:
            faults.append(f"the {view} pin {name} is {pins[name]}, the netlist port {ports[name]}")


def write_record(path, level, read, unread, faults):
    verdict = "FAIL" if faults else "PASS"
    lines = [f"read: {line}" if not line.startswith("  ") else line for line in read]
    lines += [f"not read: {line}" for line in unread]
    lines += [f"FAIL: {fault}" for fault in faults]
    lines.append(f"handoff {level} read-back: {verdict}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
