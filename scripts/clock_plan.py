#!/usr/bin/env python3
"""Measures the built clock plan of the routed tile with its routed slices, one session for each corner."""

import argparse
import math
import os
import re
import sys
import time

import flat

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_plan.tcl")
MODE = "func"
MACRO_COUNT = 14
PIN_MODES = ("func", "shift")

# Path classes across the slice boundary: name, label, launch registers, capture registers.
CLASSES = (
    ("envelope", "envelope exchange, slice to slice",
     ["u_slice_*/u_envelope/envelope*"], ["u_slice_*/env_in_reg*"]),
    ("broadcast", "sample broadcast, top to slice",
     ["u_input/smp_data*", "u_input/smp_sync*"], ["u_slice_*/smp_data_reg*", "u_slice_*/smp_sync_reg*"]),
    ("contribution", "contributions, slice to top",
     ["u_slice_*/u_precoder/contribution*"], ["u_summer/con_reg*", "u_summer/con_sync_reg*"]),
    ("configuration", "configuration, top to slice",
     ["u_control/u_config_master/cfg_*", "u_control/u_registers/access_write*",
      "u_control/u_registers/access_wdata*"], ["u_slice_*/cfg_*_reg*"]),
    ("configuration_return", "configuration read-back, slice to top",
     ["u_slice_*/u_store/cfg_done*", "u_slice_*/u_store/cfg_rdata*"],
     ["u_control/u_config_master/done_reg*", "u_control/u_config_master/rdata*"]),
    ("sequencer", "sequencer, top to slice",
     ["u_control/u_sequencer/seq_*"], ["u_slice_*/seq_*_reg*"]),
    ("sequencer_return", "sequencer ready, slice to top",
     ["u_slice_*/u_store/seq_ready*"], ["u_control/u_sequencer/ready_reg*"]),
    ("slice_reset", "slice reset, top to slice",
     ["u_input/slice_rst_n*"], ["u_slice_*/reset_n*"]),
)


class Fault(Exception):
    pass


def read_classes(path):
    """A class file has one class a line: name, label, launch patterns, capture patterns, tab-separated, with the
    patterns of one side separated by spaces."""
    classes = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            raise Fault(f"{path} line {number}: expected 4 fields, found {len(fields)}")
        classes.append((fields[0], fields[1], fields[2].split(), fields[3].split()))
    if not classes:
        raise Fault(f"{path}: no classes")
    return classes


def check_netlists(copies):
    """Each netlist must define its level, since a slice left unlinked would drop every clock pin inside it."""
    for level, name in (("dpd_tile", "FLAT_TILE_NETLIST"), ("dpd_slice", "FLAT_SLICE_NETLIST")):
        with open(copies[name][0], errors="replace") as handle:
            modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", handle.read(), re.M)
        if level not in modules:
            raise Fault(f"{copies[name][1]} defines no module {level}")


def tcl_classes(classes):
    return " ".join("{%s {%s} {%s}}" % (name, " ".join(launch), " ".join(capture))
                    for name, _label, launch, capture in classes)


# RESULTS
def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Fault(f"{where}: not a number: {text!r}") from None
    if not math.isfinite(value):
        raise Fault(f"{where}: not a finite number: {text!r}")
    return value


def read_plan(path, classes):
    """Reads one session's results and returns the plan and the list of its faults."""
    if not os.path.isfile(path):
        return None, [f"no results: {path}"]
    plan = {"slice_pin": {}, "registers": {}, "sram": [], "class": {}, "worst": {}}
    faults = []
    done = False
    for line_number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        where = f"{os.path.basename(path)} line {line_number}"
        try:
            kind = fields[0]
            if kind == "origin" and len(fields) == 3:
                plan["origin"] = number(fields[2], where)
            elif kind == "slice_pin" and len(fields) == 3:
                plan["slice_pin"][fields[1]] = number(fields[2], where)
            elif kind == "registers" and len(fields) == 6:
                plan["registers"][fields[1]] = [number(value, where) for value in fields[2:]]
            elif kind == "sram" and len(fields) == 7:
                plan["sram"].append((fields[1], fields[2], fields[3], fields[4], fields[5],
                                     number(fields[6], where)))
            elif kind == "class" and len(fields) in (6, 14):
                plan["class"][fields[1]] = [number(value, where) for value in fields[2:]]
            elif kind == "worst" and len(fields) == 10:
                plan["worst"][fields[1]] = fields[2:]
                number(fields[2], where)
            elif kind == "done" and len(fields) == 1:
                done = True
            else:
                faults.append(f"{where}: unreadable: {line.strip()[:80]}")
        except Fault as fault:
            faults.append(str(fault))

    # SECTIONS
    if not done:
        faults.append("results end before the done line")
    if "origin" not in plan:
        faults.append("missing section: origin")
    if len(plan["slice_pin"]) != 4:
        faults.append(f"missing section: slice clock pins ({len(plan['slice_pin'])} of 4)")
    for name in ("slices", "top"):
        if name not in plan["registers"]:
            faults.append(f"missing section: {name} registers")
    macros = {row[0] for row in plan["sram"]}
    if len(macros) != MACRO_COUNT:
        faults.append(f"missing section: SRAM clock pins ({len(macros)} macros of {MACRO_COUNT})")
    for check in ("setup", "hold"):
        if check not in plan["worst"]:
            faults.append(f"missing section: worst {check} path")
    for name, _label, _launch, _capture in classes:
        row = plan["class"].get(name)
        if row is None:
            faults.append(f"missing section: class {name}")
        elif not row[0] or not row[1]:
            faults.append(f"class {name} matches no register ({row[0]:.0f} launch, {row[1]:.0f} capture)")
        elif len(row) != 12:
            faults.append(f"class {name} matches no path ({row[2]:.0f} setup, {row[3]:.0f} hold)")
    return plan, faults


def read_pins(path):
    """Reads one clock pin session's results: the counts of register and macro clock pins, and each pin without a
    clock with the gate, port or cell that drives it."""
    if not os.path.isfile(path):
        return None, [f"no results: {path}"]
    pins = {"unclocked": []}
    faults = []
    done = False
    for line_number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        where = f"{os.path.basename(path)} line {line_number}"
        try:
            if fields[0] == "clock_pins" and len(fields) == 3:
                pins["registers"], pins["macros"] = (int(number(value, where)) for value in fields[1:])
            elif fields[0] == "unclocked" and len(fields) == 3:
                pins["unclocked"].append((fields[1], fields[2]))
            elif fields[0] == "done" and len(fields) == 1:
                done = True
            else:
                faults.append(f"{where}: unreadable: {line.strip()[:80]}")
        except Fault as fault:
            faults.append(str(fault))
    if not done:
        faults.append("results end before the done line")
    if "registers" not in pins:
        faults.append("missing section: clock pins")
    elif not pins["registers"]:
        faults.append("no register clock pins found")
    if pins["unclocked"]:
        pin, source = pins["unclocked"][0]
        counts = {}
        for _pin, driver in pins["unclocked"]:
            counts[driver] = counts.get(driver, 0) + 1
        ranked = sorted(counts.items(), key=lambda item: (-item[1], item[0]))
        sources = ", ".join(f"{driver} ({count})" for driver, count in ranked[:6])
        if len(ranked) > 6:
            sources += f" and {len(ranked) - 6} more"
        faults.append(f"{len(pins['unclocked'])} clock pins without a clock, first: {pin} (from {source}); "
                      f"all from {sources}")
    return pins, faults


# TABLES
def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def span(low, high):
    return f"{low:.1f} to {high:.1f}"


def insertion_table(plans, corners):
    rows = []
    slices = sorted(plans[corners[0]]["slice_pin"])
    for index, slice_name in enumerate(slices):
        rows.append([f"slice clock pin, S{index}"] +
                    [f"{plans[corner]['slice_pin'][slice_name]:.1f}" for corner in corners])
    for name, label in (("slices", "slice registers, min / mean / max"),
                        ("top", "top registers on clk_dsp, min / mean / max")):
        rows.append([label] + [" / ".join(f"{value:.1f}" for value in plans[corner]["registers"][name][:3])
                               for corner in corners])
    # SRAM clock pins, one row for each owner and pin, the macros in name order
    groups = {}
    for macro, pin, _ref, _clock, port, _value in plans[corners[0]]["sram"]:
        groups.setdefault((macro.split("/")[0], pin, port), []).append(macro)
    for (owner, pin, port), macros in sorted(groups.items()):
        macros.sort()
        names = ", ".join(macro.split("/")[-2] for macro in macros)
        label = f"SRAM ``{pin}`` in ``{owner}`` ({names})"
        if port != "clk_dsp":
            label += f", from the {port} pin"
        cells = []
        for corner in corners:
            values = {(row[0], row[1]): row[5] for row in plans[corner]["sram"]}
            cells.append(" / ".join(f"{values[(macro, pin)]:.1f}" for macro in macros))
        rows.append([label] + cells)
    return list_table("Clock insertion from the clk_dsp pin (ps)", ["Point"] + list(corners), rows)


def class_table(plan, corner, classes):
    rows = []
    for name, label, _launch, _capture in classes:
        row = plan["class"][name]
        rows.append([label, f"{row[0]:.0f} / {row[1]:.0f}", span(row[4], row[5]), span(row[6], row[7]),
                     span(row[8], row[9]), f"{row[10]:+.1f}", f"{row[11]:+.1f}"])
    header = ["Path class", "Registers (launch / capture)", "Launch arrival (ps)", "Capture arrival (ps)",
              "Skew (ps)", "Setup slack (ps)", "Hold slack (ps)"]
    return list_table(f"Skew across the slice boundary, {corner}", header, rows)


def worst_table(plans, corners):
    rows = []
    for corner in corners:
        for check in ("setup", "hold"):
            slack, start, end, launch, capture, stages, cell, wire = plans[corner]["worst"][check]
            rows.append([f"{corner} {check}", f"{float(slack):+.1f}", f"``{start}``", f"``{end}``",
                         f"{launch} / {capture}", stages, f"{cell} / {wire}"])
    header = ["Check", "Slack (ps)", "Start", "End", "Launch / capture clock (ps)", "Stages",
              "Cell / wire delay (ps)"]
    return list_table(f"Worst paths, {MODE} mode", header, rows)


def tables(plans, corners, classes):
    parts = [insertion_table(plans, corners)]
    parts += [class_table(plans[corner], corner, classes) for corner in corners]
    parts.append(worst_table(plans, corners))
    return "\n".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", help="OpenSTA or a tool that takes its commands")
    parser.add_argument("--pin-timer", default="sta",
                        help="timer of the clock pin sessions, one that drops a clock gate's arcs as sign-off does")
    parser.add_argument("--platform")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--slice-results")
    parser.add_argument("--tile-results")
    parser.add_argument("--slice-spef", help="in place of the slice's own, for the cases")
    parser.add_argument("--slice-netlist", help="in place of the slice results' netlist, such as the synthesized one")
    parser.add_argument("--tile-netlist", help="in place of the tile results' netlist")
    parser.add_argument("--pins-only", action="store_true",
                        help="the clock pin sessions alone, which read no parasitics and need no results folders")
    parser.add_argument("--no-clock-tree", action="store_true",
                        help="netlists without a clock tree, on which the SDC's arrival helper takes the clock alone")
    parser.add_argument("--classes", help="class file in place of the built-in classes, for the cases")
    parser.add_argument("--corners", nargs="+", default=list(flat.CORNERS))
    parser.add_argument("--build", default="build/clock_plan")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="s for each session")
    parser.add_argument("--read", action="store_true", help="read the sessions already in the build folder")
    args = parser.parse_args()

    for corner in args.corners:
        if corner not in flat.CORNERS:
            parser.error(f"unknown corner {corner}")
    slice_netlist = args.slice_netlist or args.slice_results
    tile_netlist = args.tile_netlist or args.tile_results
    if args.pins_only and not args.read and not all((args.platform, slice_netlist, tile_netlist)):
        parser.error("a run of the clock pins needs --platform and each level's netlist or results")
    if not args.pins_only and not args.read and not all((args.timer, args.platform, args.slice_results,
                                                         args.tile_results)):
        parser.error("a run needs --timer, --platform, --slice-results and --tile-results")
    args.build = os.path.abspath(args.build)
    args.constraints = os.path.abspath(args.constraints)
    args.script = SCRIPT
    args.paths = 1
    os.makedirs(args.build, exist_ok=True)
    tables_path = os.path.join(args.build, "tables.rst")
    if os.path.exists(tables_path):
        os.remove(tables_path)

    try:
        classes = read_classes(args.classes) if args.classes else CLASSES
        if not args.read:
            for mode in PIN_MODES:
                sdc = os.path.join(args.constraints, f"dpd_tile.{mode}.sdc")
                if not os.path.isfile(sdc):
                    raise Fault(f"missing constraints {sdc}")
            results = {"dpd_tile": args.tile_results, "dpd_slice": args.slice_results}
            sources = {name: os.path.join(results[level] or "", file) for level, file, name in flat.INPUTS
                       if not (args.pins_only and name.endswith("_SPEF"))}
            if args.slice_spef:
                sources["FLAT_SLICE_SPEF"] = args.slice_spef
            if args.slice_netlist:
                sources["FLAT_SLICE_NETLIST"] = args.slice_netlist
            if args.tile_netlist:
                sources["FLAT_TILE_NETLIST"] = args.tile_netlist
            copies = flat.snapshot(sources, os.path.join(args.build, "inputs"))
            if args.pins_only:
                check_netlists(copies)
            else:
                flat.check_headers(copies)
    except (Fault, flat.Fault) as fault:
        print(f"clock plan: FAIL: {fault}")
        return 1

    os.environ["CLOCK_PLAN_CLASSES"] = tcl_classes(classes)
    os.environ["CLOCK_PLAN_SESSION"] = "plan"
    os.environ["CLOCK_PLAN_CLOCK_TREE"] = "0" if args.no_clock_tree else "1"
    plans, failed = {}, []
    for corner in [] if args.pins_only else args.corners:
        folder = os.path.join(args.build, corner)
        faults, seconds = [], 0.0
        if not args.read:
            started = time.time()
            try:
                _values, faults, _seconds = flat.session(args, MODE, corner, copies, folder)
                with open(os.path.join(folder, "session.log"), errors="replace") as log:
                    faults += [line.strip() for line in log if line.startswith("clock plan failed")]
            except flat.Fault as fault:
                faults = [str(fault)]
            seconds = time.time() - started
        plan, found = read_plan(os.path.join(folder, "results.tsv"), classes)
        faults += [fault for fault in found if not (faults and fault.startswith("no results"))]
        if faults:
            failed.append(corner)
        else:
            plans[corner] = plan
        verdict = "done" if not faults else "FAIL: " + "; ".join(faults[:4])
        print(f"clock plan {MODE} {corner}: ({seconds:.0f} s) {verdict}", flush=True)

    # CLOCK PINS
    # Every register and macro clock pin of the flat tile must have a clock, in each mode, at the first corner. These
    # sessions read no parasitics, which do not decide whether a clock reaches a pin.
    os.environ["CLOCK_PLAN_SESSION"] = "pins"
    pin_args = argparse.Namespace(**vars(args))
    pin_args.timer = args.pin_timer
    corner = args.corners[0]
    checked = {}
    for mode in PIN_MODES:
        folder = os.path.join(args.build, "pins", mode)
        faults, seconds = [], 0.0
        if not args.read:
            started = time.time()
            try:
                _values, faults, _seconds = flat.session(pin_args, mode, corner, copies, folder)
                with open(os.path.join(folder, "session.log"), errors="replace") as log:
                    faults += [line.strip() for line in log if line.startswith("clock plan failed")]
            except flat.Fault as fault:
                faults = [str(fault)]
            seconds = time.time() - started
        pins, found = read_pins(os.path.join(folder, "results.tsv"))
        faults += [fault for fault in found if not (faults and fault.startswith("no results"))]
        if faults:
            failed.append(f"{mode} clock pins")
            verdict = "FAIL: " + "; ".join(faults[:4])
        else:
            checked[mode] = pins["registers"] + pins["macros"]
            verdict = (f"{checked[mode]} clock pins checked ({pins['registers']} register, {pins['macros']} macro), "
                       f"each with a clock")
        print(f"clock plan {mode} {corner}: ({seconds:.0f} s) {verdict}", flush=True)

    if failed:
        print(f"clock plan: FAIL ({', '.join(failed)})")
        return 1
    counts = ", ".join(f"{mode} {count}" for mode, count in checked.items())
    if args.pins_only:
        print(f"clock plan: done (clock pins checked at {corner}: {counts})")
        return 0
    text = tables(plans, args.corners, classes)
    with open(tables_path, "w") as handle:
        handle.write(text)
    print(text, end="")
    print(f"clock plan: done ({len(plans)} corners, clock pins checked at {corner}: {counts}, tables in {tables_path})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
