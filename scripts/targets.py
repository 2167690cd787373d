#!/usr/bin/env python3
"""Holds a level's latest layout to the specification's targets that the sign-off command does not measure."""

import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

# TARGETS
LEVELS = {
    "dpd_slice": {
        "insertion_ps": 350.0,
        "skew_ps": 80.0,
        "hold_share": 0.08,
        "clock_port": "clk",
        "clocks": "clk",
        "macros": ["fakeram_256x64", "fakeram_256x128"],
    },
    "dpd_tile": {
        "insertion_ps": 595.0,
        "skew_ps": 100.0,
        "hold_share": 0.10,
        "clock_port": "clk_dsp",
        "clocks": "clk_dsp clk_sl*",
        "macros": ["fakeram_256x64", "fakeregfile_128x64"],
        "block": "dpd_slice",
    },
}
SLVT_SHARE = 0.32
POWER_FACTOR = 0.9             # cell power against the baseline's, where a baseline is given
THREADS = 4
TIMEOUT = 1800                 # s, for each timing session

# A leaf of a built tree drives tens of registers. A clock net that reaches more register clock pins than this
# has no tree yet.
MAX_LEAF_FANOUT = 200

# Repair names the buffers that it inserts for hold after this prefix (its log counts them as hold buffers).
HOLD_CELLS = "hold*"
HOLD_LOG = re.compile(r"Inserted (\d+) hold buffers")

# Hold buffers are classed over both modes, each in its own session with half the threads.
MODES = ("func", "shift")
HOLD_CLASSES = ("crossing", "macro", "scan", "remainder")
LOCKUPS = "scan_lockup_latch_*"
REMAINDER_LINES = 12

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Stages from the latest back. A stage without a DEF of its own is written out from its database first.
STAGES = [
    {"name": "6_final", "def": "6_final.def", "sdc": "6_final.sdc", "spef": "6_final.spef", "tree": True,
     "routed": True},
    {"name": "5_route", "odb": "5_route.odb", "sdc": "5_route.sdc", "tree": True, "routed": True},
    {"name": "4_cts", "odb": "4_cts.odb", "sdc": "4_cts.sdc", "tree": True, "routed": False},
    {"name": "3_place", "def": "3_3_place_gp.def", "sdc": "3_place.sdc", "tree": False, "routed": False},
]


class Fault(Exception):
    pass


# STAGE
def pick_stage(level, results, export_tool, out):
    """The latest stage whose files are no older than those of the stages before it."""
    def main_file(stage):
        return os.path.join(results, stage.get("def") or stage["odb"])

    present = []
    for stage in STAGES:
        needed = [main_file(stage)] + [os.path.join(results, stage[k]) for k in ("sdc", "spef") if k in stage]
        missing = [os.path.basename(p) for p in needed if not os.path.exists(p)]
        if not missing:
            present.append(stage)
        elif len(missing) < len(needed):
            print(f"note: {level} {stage['name']} is passed over, without {' '.join(missing)}")
    for index, stage in enumerate(present):
        earlier = [os.path.getmtime(main_file(s)) for s in present[index + 1:]]
        if earlier and os.path.getmtime(main_file(stage)) < max(earlier):
            print(f"note: {level} {stage['name']} is older than an earlier stage, so it is passed over")
            continue
        picked = dict(stage)
        picked["sdc"] = os.path.join(results, stage["sdc"])
        picked["spef"] = os.path.join(results, stage["spef"]) if "spef" in stage else ""
        if "def" in stage:
            picked["def"] = main_file(stage)
        else:
            picked["def"] = export_def(main_file(stage), export_tool, out)
        return picked
    raise Fault(f"no layout under {results}")


def export_def(database, export_tool, out):
    target = os.path.join(out, os.path.basename(database).replace(".odb", ".def"))
    if os.path.exists(target) and os.path.getmtime(target) >= os.path.getmtime(database):
        return target
    if not export_tool:
        raise Fault(f"{database} has no DEF and no layout tool was given to write one")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "targets_export.tcl")
    environment = dict(os.environ, TARGETS_ODB=database, TARGETS_DEF_OUT=target)
    try:
        run = subprocess.run([export_tool, "-exit", "-no_init", "-threads", str(THREADS), script], env=environment,
                             capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise Fault(f"writing {target} ran past {TIMEOUT} s")
    if run.returncode != 0 or not os.path.exists(target):
        raise Fault(f"could not write {target}: {run.stdout[-500:]}{run.stderr[-500:]}")
    return target


# TIMING SESSIONS
def libraries(platform, corner, level, slice_views):
    library = os.path.join(platform, "lib", "NLDM")
    tag = {"slow": "SS", "fast": "FF"}[corner]
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group, version in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            files.append(os.path.join(library, f"asap7sc7p5t_{group}_{vt}_{tag}_nldm_{version}.lib.gz"))
        files.append(os.path.join(library, f"asap7sc7p5t_SEQ_{vt}_{tag}_nldm_220123.lib"))
    files += [os.path.join(library, f"{macro}.lib") for macro in LEVELS[level]["macros"]]
    # The flow's SDC names the slow libraries for its port drivers. They are read last, so that every cell still
    # links to the fast corner's library.
    if corner == "fast":
        files += [os.path.join(library, "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"),
                  os.path.join(library, "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")]
    if "block" in LEVELS[level]:
        files.append(slice_view(slice_views, f"dpd_slice_{corner}.lib", "dpd_slice_slow.lib"))
    return files


def slice_view(folders, name, fallback):
    for folder in folders:
        for candidate in (name, fallback):
            path = os.path.join(folder, candidate)
            if os.path.exists(path):
                return path
    raise Fault(f"no slice view {name} in {' '.join(folders)}")


def lef_files(platform, level, slice_views):
    lef = os.path.join(platform, "lef")
    files = [os.path.join(lef, "asap7_tech_1x_201209.lef")]
    files += [os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    files += [os.path.join(lef, f"{macro}.lef") for macro in LEVELS[level]["macros"]]
    if "block" in LEVELS[level]:
        files.append(slice_view(slice_views, "dpd_slice.lef", "dpd_slice.lef"))
    return files


def run_timing(script, level, stage, corner, args, extra, log, threads=THREADS):
    target = LEVELS[level]
    environment = dict(os.environ)
    environment.update({
        "TARGETS_LEFS": " ".join(lef_files(args.platform, level, args.slice_views)),
        "TARGETS_LIBS": " ".join(libraries(args.platform, corner, level, args.slice_views)),
        "TARGETS_DEF": stage["def"],
        "TARGETS_SDC": stage["sdc"],
        "TARGETS_SPEF": stage["spef"],
        "TARGETS_RC": os.path.join(args.platform, "setRC.tcl"),
        "TARGETS_CLOCK_PORT": target["clock_port"],
        "TARGETS_CLOCKS": target["clocks"],
        "TARGETS_BLOCKS": target.get("block", ""),
        "TARGETS_MACROS": "fake*",
        "TARGETS_HOLD_CELLS": HOLD_CELLS,
        "TARGETS_LOCKUPS": LOCKUPS,
    })
    environment.update(extra)
    for path in environment["TARGETS_LEFS"].split() + environment["TARGETS_LIBS"].split():
        if not os.path.exists(path):
            raise Fault(f"no file {path}")
    command = ["openroad", "-exit", "-no_init", "-threads", str(threads),
               os.path.join(os.path.dirname(os.path.abspath(__file__)), script)]
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise Fault(f"{script} ran past {TIMEOUT} s")
    with open(log, "w") as handle:
        handle.write(run.stdout + run.stderr)
    lines = [line.split()[1:] for line in run.stdout.splitlines() if line.startswith("TARGET ")]
    if run.returncode != 0 or not lines or lines[-1] != ["done"]:
        errors = [line for line in (run.stdout + run.stderr).splitlines() if "ERROR" in line or "Error" in line]
        raise Fault(f"{script} failed (exit {run.returncode}, log {log}): {' '.join(errors[:2])}")
    return lines


# FIGURES
def clock_figures(level, stage, args, out):
    """Register latencies from the clock pin, with the file and time of the layout they were read from."""
    if not stage["tree"]:
        raise Fault(f"stage {stage['name']} has no clock tree")
    cache = os.path.join(out, "clock.json")
    here = os.path.dirname(os.path.abspath(__file__))
    key = {"def": os.path.abspath(stage["def"]), "mtime": os.path.getmtime(stage["def"]), "spef": stage["spef"],
           "scripts": [os.path.getmtime(os.path.join(here, n)) for n in ("targets_clock.tcl", "targets_read.tcl")]}
    if os.path.exists(cache):
        with open(cache) as handle:
            saved = json.load(handle)
        if saved.get("key") == key:
            return saved
    extra = {"TARGETS_BLOCK_CLOCK_PINS": "u_slice_*/clk" if "block" in LEVELS[level] else ""}
    lines = run_timing("targets_clock.tcl", level, stage, "slow", args, extra, os.path.join(out, "clock.log"))
    figures = {"key": key, "stage": stage["name"], "blocks": {}}
    for fields in lines:
        if fields[0] == "registers":
            figures["registers"] = int(fields[1])
        elif fields[0] == "widest_leaf":
            figures["widest_leaf"] = (int(fields[1]), fields[2])
        elif fields[0] == "registers_latency":
            figures["min_ps"], figures["max_ps"] = float(fields[1]), float(fields[2])
            figures["earliest"], figures["latest"] = fields[3], fields[4]
        elif fields[0] == "block_pin":
            figures["blocks"][fields[1]] = float(fields[2])
    if figures.get("widest_leaf", (0, ""))[0] > MAX_LEAF_FANOUT:
        count, net = figures["widest_leaf"]
        raise Fault(f"no clock tree: net {net} reaches {count} register clock pins")
    if "max_ps" not in figures:
        raise Fault("no register on the clock")
    with open(cache, "w") as handle:
        json.dump(figures, handle, indent=1)
    return figures


def slice_clock(args):
    """The slice's own latencies, from its targets run on its latest layout."""
    out = os.path.join(args.build, "dpd_slice")
    os.makedirs(out, exist_ok=True)
    stage = pick_stage("dpd_slice", args.slice_results, args.export_tool, out)
    return clock_figures("dpd_slice", stage, args, out), stage["name"]


def hold_paths(level, stage, args, out):
    """The timed hold paths through every hold buffer in each mode, from a session for each mode."""
    if not stage["routed"]:
        raise Fault(f"stage {stage['name']} is not routed")
    constraints = {mode: os.path.join(args.constraints, f"{level}.{mode}.sdc") for mode in MODES}
    for override in args.hold_sdc:
        mode, _, path = override.partition("=")
        if mode not in MODES or not path:
            raise Fault(f"--hold-sdc {override} is not MODE=FILE with a mode of {' '.join(MODES)}")
        constraints[mode] = path
    for path in constraints.values():
        if not os.path.exists(path):
            raise Fault(f"no file {path}")

    def session(mode):
        return run_timing("targets_hold.tcl", level, stage, "fast", args, {"TARGETS_SDC": constraints[mode]},
                          os.path.join(out, f"hold_{mode}.log"), threads=THREADS // len(MODES))

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(MODES)) as pool:
        outputs = dict(zip(MODES, pool.map(session, MODES)))

    buffers, paths, untimed = {}, [], []
    for mode, lines in outputs.items():
        named = {}
        domains = {fields[1]: fields[2] for fields in lines if fields[0] == "domain"}

        def domain(clocks):
            names = set()
            for clock in clocks.split(","):
                if clock not in domains and clock not in ("none", "port"):
                    raise Fault(f"the {mode} session gave no domain for clock {clock}")
                names.add(domains.get(clock, clock))
            return ",".join(sorted(names))

        for fields in lines:
            if fields[0] == "hold":
                named[fields[1]] = fields[2]
            elif fields[0] == "path":
                name, start_kind, end_kind, launch, capture, start, end = fields[1:8]
                paths.append({"buffer": name, "mode": mode, "start": start, "end": end, "launch": launch,
                              "capture": capture, "launch_domain": domain(launch),
                              "capture_domain": domain(capture), "start_kind": start_kind, "end_kind": end_kind})
            elif fields[0] == "untimed":
                name, start_clocks, end_clocks, start, end = fields[1:6]
                untimed.append({"buffer": name, "mode": mode, "start": start, "end": end, "launch": start_clocks,
                                "capture": end_clocks, "launch_domain": domain(start_clocks),
                                "capture_domain": domain(end_clocks)})
        if buffers and named != buffers:
            raise Fault(f"the {mode} session found {len(named)} hold buffers, the {MODES[0]} session {len(buffers)}")
        buffers = named
    return buffers, paths, untimed, constraints


def path_class(path):
    """Crossing, macro or scan, in that order, or None."""
    kinds = (path["start_kind"], path["end_kind"])
    if path["launch_domain"] != path["capture_domain"] or "port" in kinds or "block" in kinds:
        return "crossing"
    if "macro" in kinds:
        return "macro"
    if path["end_kind"] == "scan_input" or "lockup" in kinds:
        return "scan"
    return None


def class_buffers(buffers, paths, untimed):
    """Each buffer's class over both modes, and whether shift mode alone gave it."""
    rank = {kind: index for index, kind in enumerate(HOLD_CLASSES)}
    best = {mode: {name: "remainder" for name in buffers} for mode in MODES}
    for path in paths:
        kind = path_class(path) or "remainder"
        mode = best[path["mode"]]
        if rank[kind] < rank[mode[path["buffer"]]]:
            mode[path["buffer"]] = kind
    # A buffer that neither mode times sits where the sign-off SDCs release a crossing from hold and the flow's own
    # SDC keeps the check. If the registers at its ends have different clocks, it is a crossing that the flow pads.
    timed = {path["buffer"] for path in paths}
    padded = {entry["buffer"] for entry in untimed if entry["buffer"] not in timed
              and "none" not in (entry["launch"], entry["capture"])
              and entry["launch_domain"] != entry["capture_domain"]}
    classes = {}
    for name in buffers:
        kind = min((best[mode][name] for mode in MODES), key=rank.get)
        shift_only = kind != "remainder" and best["func"][name] != kind
        if kind == "remainder" and name in padded:
            kind = "crossing"
        classes[name] = {"kind": kind, "shift_only": shift_only}
    return classes


def pin_group(pin, kind=None):
    """The top instance that a pin lies in, 'top' for a cell of the top itself, or 'ports'."""
    if kind == "port" or "/" not in pin:
        return "ports"
    instance = pin.rsplit("/", 1)[0]
    if "/" in instance or kind == "block":
        return instance.split("/")[0]
    return "top"


def remainder_groups(classes, paths, untimed):
    """The remainder's paths by start group, end group and clocks, with their paths in each mode."""
    groups = {}
    rows = []
    timed = {path["buffer"] for path in paths}
    for path in paths + [dict(p, untimed=True) for p in untimed if p["buffer"] not in timed]:
        if classes[path["buffer"]]["kind"] != "remainder":
            continue
        key = (pin_group(path["start"], path.get("start_kind")), pin_group(path["end"], path.get("end_kind")),
               path["launch"], path["capture"], path.get("untimed", False))
        group = groups.setdefault(key, {"paths": {mode: 0 for mode in MODES}, "buffers": set()})
        group["paths"][path["mode"]] += 1
        group["buffers"].add(path["buffer"])
        rows.append((path["buffer"], path["mode"], "no" if path.get("untimed") else "yes", path["launch"],
                     path["capture"], path["start"], path["end"]))
    bare = [name for name, c in classes.items() if c["kind"] == "remainder" and name not in
            {row[0] for row in rows}]
    if bare:
        groups[("-", "-", "-", "-", True)] = {"paths": {mode: 0 for mode in MODES}, "buffers": set(bare)}
        rows += [(name, mode, "no", "-", "-", "-", "-") for name in bare for mode in MODES]
    ordered = sorted(groups.items(), key=lambda item: (item[0][4], -len(item[1]["buffers"]), item[0]))
    return ordered, sorted(rows)


def describe_group(key, group):
    start, end, launch, capture, untimed = key
    clocks = launch if launch == capture else f"{launch} -> {capture}"
    counts = " and ".join(f"{count} {mode}" for mode, count in group["paths"].items() if count)
    timing = f"untimed, {counts} pairs" if untimed else f"{counts} paths"
    return start, end, clocks, timing, len(group["buffers"])


def write_hold_table(path, level, stage, rows, groups):
    text = [f".. list-table:: Hold buffers of ``{level}`` ({stage}, {' and '.join(MODES)} at the fast corner)",
            "   :header-rows: 1", ""]
    for row in [("Class", "Buffers", "Area (um2)", "Share of cell area", "By shift mode alone")] + rows:
        text.append(f"   * - {row[0]}")
        text += [f"     - {cell}" for cell in row[1:]]
    text.append("")
    if groups:
        text += [f".. list-table:: Remainder of ``{level}`` by start and end",
                 "   :header-rows: 1", ""]
        header = ("Start", "End", "Clocks", "Paths", "Buffers")
        for row in [header] + [describe_group(key, group) for key, group in groups]:
            text.append(f"   * - {row[0]}")
            text += [f"     - {cell}" for cell in row[1:]]
        text.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(text))


def logged_hold_buffers(logs, stage_name):
    total, seen = 0, False
    last = int(stage_name[0])
    paths = sorted(path for folder in logs for path in glob.glob(os.path.join(folder, "*.log")))
    for path in paths:
        name = os.path.basename(path)
        if not name[0].isdigit() or int(name[0]) > last:
            continue
        with open(path, errors="replace") as handle:
            for match in HOLD_LOG.finditer(handle.read()):
                total += int(match.group(1))
                seen = True
    return total if seen else None


# CELL POWER
def report_cell_power(path):
    """Cell power of a sign-off report, and the figures it came from."""
    if not os.path.exists(path):
        raise Fault(f"no sign-off report {path}")
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    goals = report.get("checks", {}).get("goals", {}).get("figures", {})
    if "cell_power_mw" in figures:
        return float(figures["cell_power_mw"]), "cell_power_mw", report
    if "cell_power_mw" in goals:
        return float(goals["cell_power_mw"]["value"]), "cell_power_mw", report
    missing = [name for name in ("power_mw", "macro_power_mw") if name not in figures]
    if missing:
        raise Fault(f"{path} has no cell_power_mw and no {' or '.join(missing)}")
    return float(figures["power_mw"]) - float(figures["macro_power_mw"]), "power_mw - macro_power_mw", report


def baseline_cell_power(path, entry):
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    if entry not in table:
        raise Fault(f"{path} has no entry [{entry}]")
    row = table[entry]
    if "cell_power_mw" in row:
        power = float(row["cell_power_mw"])
    elif "power_mw" in row and "macro_power_mw" in row:
        power = float(row["power_mw"]) - float(row["macro_power_mw"])
    else:
        raise Fault(f"[{entry}] of {path} has no cell power")
    if "run" not in row or "baseline" not in row:
        raise Fault(f"[{entry}] of {path} does not name its baseline level and run")
    return power, row


# REPORT
class Report:
    def __init__(self, level, stage, open_items=None):
        self.level, self.stage, self.failed, self.opened = level, stage, 0, 0
        self.open_items = open_items or {}

    def line(self, target, figure, limit, passed):
        key = self.open_items.get(target)
        verdict = "PASS" if passed else "OPEN" if key else "FAIL"
        self.failed += verdict == "FAIL"
        self.opened += verdict == "OPEN"
        print(f"{self.level} {target:<22} {figure:<44} limit {limit:<22} {verdict}")
        if verdict == "OPEN":
            print(f"    open while the pending list holds the row {key}")

    def cannot(self, target, limit, reason):
        # A figure that cannot be computed fails, open item or not.
        self.failed += 1
        print(f"{self.level} {target:<22} {'cannot compute':<44} limit {limit:<22} FAIL")
        print(f"    {reason}")


def cell_areas(design, macros):
    areas = {"cells": 0.0, "slvt": 0, "count": 0}
    for component in design["components"].values():
        master = macros.get(component["master"])
        if master is None:
            raise Fault(f"no LEF for {component['master']}")
        if master["class"] != "CORE" or PHYSICAL_ONLY.match(component["master"]):
            continue
        areas["cells"] += master["size"][0] * master["size"][1]
        areas["count"] += 1
        areas["slvt"] += component["master"].endswith("_SL")
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, choices=sorted(LEVELS))
    parser.add_argument("--results", required=True, help="the level's layout results folder")
    parser.add_argument("--logs", action="append", required=True,
                        help="the level's layout logs folder, and that of an ECO on it")
    parser.add_argument("--def", dest="layout", help="judge this DEF instead of the latest stage's")
    parser.add_argument("--floorplan-def", help="DEF at the end of the floorplan (default: from --results)")
    parser.add_argument("--config", required=True, help="the level's flow settings")
    parser.add_argument("--limits", required=True, help="the level's locked limits")
    parser.add_argument("--plan", required=True, help="plan.json of the floorplan sizes")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--slice-results", help="the slice's layout results folder (tile)")
    parser.add_argument("--slice-views", nargs="*", default=[], help="folders with the slice's LEF and Liberty")
    parser.add_argument("--export-tool", default="", help="the layout tool that writes a DEF from a database")
    parser.add_argument("--constraints", default=os.path.relpath(os.path.join(os.path.dirname(__file__), "..",
                                                                              "constraints")),
                        help="folder of the sign-off SDCs, LEVEL.MODE.sdc")
    parser.add_argument("--hold-sdc", action="append", default=[], metavar="MODE=FILE",
                        help="time the hold buffers of one mode with this SDC instead")
    parser.add_argument("--hold-share-limit", type=float, metavar="FRACTION",
                        help="hold buffers at most this share of the cell area, tighter than the level's own")
    parser.add_argument("--power-report", help="the level's sign-off report.json, for its cell power")
    parser.add_argument("--power-baseline", help="table of baseline power by level")
    parser.add_argument("--power-level", help="the entry of --power-baseline that the cell power is held to")
    parser.add_argument("--open", action="append", default=[], metavar="TARGET=KEY",
                        help="a miss of TARGET is open, not failed, while --pending holds the row KEY")
    parser.add_argument("--pending", default="signoff/pending", help="the project's list of open items")
    parser.add_argument("--build", required=True, help="build folder")
    args = parser.parse_args()
    level = args.design
    target = LEVELS[level]
    if args.hold_share_limit is not None and not 0 < args.hold_share_limit <= target["hold_share"]:
        parser.error(f"--hold-share-limit {args.hold_share_limit} is not within the {target['hold_share']:.0%} "
                     f"of {level}: it may only tighten the level's limit")
    power_options = (args.power_report, args.power_baseline, args.power_level)
    if any(power_options) and not all(power_options):
        parser.error("--power-report, --power-baseline and --power-level go together")
    out = os.path.join(args.build, level)
    os.makedirs(out, exist_ok=True)

    try:
        stage = pick_stage(level, args.results, args.export_tool, out)
        if args.layout:
            stage = dict(stage, **{"def": args.layout})
    except Fault as error:
        print(f"targets {level}: FAIL, no layout to judge: {error}")
        return 1
    parasitics = stage["spef"] or "placement estimates"
    print(f"targets {level}: stage {stage['name']}, {stage['def']}, parasitics from {parasitics}")
    try:
        open_items = floorplan.open_items(args.open, args.pending)
    except (Fault, floorplan.Fault, OSError) as error:
        print(f"targets {level}: FAIL, cannot read the open items: {error}")
        return 1
    report = Report(level, stage["name"], open_items)

    # FLOORPLAN AND SCAN
    lefs = [os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += sorted(glob.glob(os.path.join(args.platform, "lef", "fake*.lef")))
    placed = None
    try:
        if "block" in target:
            lefs.append(slice_view(args.slice_views, "dpd_slice.lef", "dpd_slice.lef"))
        macros, layers = floorplan.read_lef(lefs)
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        with open(args.plan) as handle:
            plan = json.load(handle)[level]
        placed = floorplan.read_def(stage["def"])
        start = floorplan.read_def(args.floorplan_def or os.path.join(args.results, "2_floorplan.def"))
        faults, figures = floorplan.check(level, placed, start, macros, layers, floorplan.read_settings(args.config),
                                          limits, plan)
    except (Fault, OSError, KeyError, ValueError, AttributeError) as error:
        goals = floorplan.TARGETS[level]
        names = [("utilization", f"{goals['utilization']:.0%} +-{floorplan.TOLERANCE:.0%}")]
        if "aspect" in goals:
            names += [("outline", f"{goals['aspect']}:1 +-1%"), ("channels", f"{goals['max_channel']} um")]
        names.append(("scan chains", f"{goals['chains']} chains, {floorplan.MAX_CHAIN} flops"))
        for name, limit in names:
            report.cannot(name, limit, f"the layout could not be read: {error}")
        figures, faults = None, []

    if figures:
        goal = floorplan.TARGETS[level]["utilization"]
        report.line("utilization", f"{figures['utilization']:.2%}", f"{goal:.0%} +-{floorplan.TOLERANCE:.0%}",
                    abs(figures["utilization"] - goal) <= floorplan.TOLERANCE)
        if "aspect" in floorplan.TARGETS[level]:
            aspect = floorplan.TARGETS[level]["aspect"]
            report.line("outline", f"{figures['aspect']:.3f}:1", f"{aspect}:1 +-1%",
                        abs(figures["aspect"] - aspect) <= 0.01 * aspect)
            channels = figures.get("channels_um", [])
            if len(channels) != 3:
                report.cannot("channels", "12 um", f"{len(channels)} channels between the slices, not 3")
            else:
                widest = max(channels)
                limit = floorplan.TARGETS[level]["max_channel"]
                report.line("channels", f"{' '.join(f'{c:.2f}' for c in channels)} um", f"{limit} um",
                            widest <= limit + 1e-6)
        lengths = figures.get("chain_lengths", [])
        chain_faults = [f for f in faults if "chain" in f.lower() or "scan" in f.lower()]
        chains = floorplan.TARGETS[level]["chains"]
        report.line("scan chains", f"{len(lengths)} chains, longest {max(lengths, default=0)}",
                    f"{chains} chains, {floorplan.MAX_CHAIN} flops",
                    len(lengths) == chains and not chain_faults and 0 < max(lengths, default=0) <= floorplan.MAX_CHAIN)
        for fault in chain_faults[:4]:
            print(f"    {fault}")
        if len(chain_faults) > 4:
            print(f"    and {len(chain_faults) - 4} more")

    # VT MIX
    areas = None
    if placed is not None:
        try:
            areas = cell_areas(placed, macros)
            share = areas["slvt"] / areas["count"]
            report.line("SLVT share", f"{share:.2%} of {areas['count']} cells", f"{SLVT_SHARE:.0%}",
                        share <= SLVT_SHARE)
        except (Fault, ZeroDivisionError) as error:
            report.cannot("SLVT share", f"{SLVT_SHARE:.0%}", str(error))
    else:
        report.cannot("SLVT share", f"{SLVT_SHARE:.0%}", "the layout could not be read")

    # CLOCK TREE
    insertion, skew = target["insertion_ps"], target["skew_ps"]
    try:
        clock = clock_figures(level, stage, args, out)
        if "block" not in target:
            report.line("insertion delay", f"{clock['max_ps']:.1f} ps ({clock['latest']})", f"{insertion:.0f} ps",
                        clock["max_ps"] <= insertion)
            spread = clock["max_ps"] - clock["min_ps"]
            report.line("skew", f"{spread:.1f} ps ({clock['min_ps']:.1f} to {clock['max_ps']:.1f})",
                        f"{skew:.0f} ps", spread <= skew)
        else:
            if not args.slice_results:
                raise Fault("the slice's results folder was not given")
            inner, inner_stage = slice_clock(args)
            pins = clock["blocks"]
            if len(pins) != 4:
                raise Fault(f"{len(pins)} slice clock pins found, not 4")
            latest_pin = max(pins, key=pins.get)
            slice_max = pins[latest_pin] + inner["max_ps"]
            slice_min = min(pins.values()) + inner["min_ps"]
            deepest = max(clock["max_ps"], slice_max)
            where = clock["latest"] if clock["max_ps"] >= slice_max else f"{latest_pin} + slice {inner['max_ps']:.1f}"
            report.line("insertion delay", f"{deepest:.1f} ps ({where})", f"{insertion:.0f} ps",
                        deepest <= insertion)
            print(f"    slice pins {' '.join(f'{p} {a:.1f}' for p, a in sorted(pins.items()))} ps, "
                  f"slice tree {inner['min_ps']:.1f} to {inner['max_ps']:.1f} ps ({inner_stage})")
            spread = max(clock["max_ps"] - slice_min, slice_max - clock["min_ps"])
            report.line("skew top to slices", f"{spread:.1f} ps", f"{skew:.0f} ps", spread <= skew)
            print(f"    top registers {clock['min_ps']:.1f} to {clock['max_ps']:.1f} ps, "
                  f"slice registers {slice_min:.1f} to {slice_max:.1f} ps")
    except (Fault, OSError, ValueError, subprocess.SubprocessError) as error:
        report.cannot("insertion delay", f"{insertion:.0f} ps", str(error))
        report.cannot("skew", f"{skew:.0f} ps", str(error))

    # HOLD BUFFERS
    share_limit = f"under {target['hold_share']:.0%}"
    if args.hold_share_limit is not None:
        share_limit = f"at most {args.hold_share_limit:.1%}"
    try:
        if areas is None:
            raise Fault("the layout could not be read")
        buffers, paths, untimed, constraints = hold_paths(level, stage, args, out)
        logged = logged_hold_buffers(args.logs, stage["name"])
        classes = class_buffers(buffers, paths, untimed)
        split = {kind: {"count": 0, "area": 0.0, "shift_only": 0} for kind in HOLD_CLASSES}
        for name, master in buffers.items():
            size = macros[master]["size"]
            entry = split[classes[name]["kind"]]
            entry["count"] += 1
            entry["area"] += size[0] * size[1]
            entry["shift_only"] += classes[name]["shift_only"]
        total = sum(entry["area"] for entry in split.values())
        share = total / areas["cells"]
        # The names are trusted only while their count is the one that the repair logged.
        within = share < target["hold_share"]
        if args.hold_share_limit is not None:
            within = within and share <= args.hold_share_limit
        report.line("hold buffers", f"{share:.2%} ({total:.1f} of {areas['cells']:.1f} um2)", share_limit,
                    within and logged == len(buffers))
        print(f"    {len(buffers)} buffers named {HOLD_CELLS}, "
              f"{'no count' if logged is None else logged} inserted for hold by the flow's logs")
        print(f"    classed by {len(paths)} hold paths at the fast corner: "
              f"{', '.join(f'{mode} {constraints[mode]}' for mode in MODES)}")
        rows = []
        for kind in HOLD_CLASSES:
            entry = split[kind]
            alone = "-" if kind == "remainder" else str(entry["shift_only"])
            rows.append((kind, str(entry["count"]), f"{entry['area']:.1f}", f"{entry['area'] / areas['cells']:.2%}",
                         alone))
            note = "" if kind == "remainder" else f", {alone} by shift mode alone"
            print(f"    {kind:<9} {entry['count']:>5} buffers {entry['area']:>8.1f} um2 "
                  f"{entry['area'] / areas['cells']:>7.2%} of cell area{note}")
        rows.append(("total", str(len(buffers)), f"{total:.1f}", f"{share:.2%}",
                     str(sum(entry["shift_only"] for entry in split.values()))))
        groups, remainder = remainder_groups(classes, paths, untimed)
        listing = os.path.join(out, "hold_remainder.tsv")
        with open(listing, "w") as handle:
            handle.write("buffer\tmode\ttimed\tlaunch\tcapture\tstart\tend\n")
            handle.writelines("\t".join(row) + "\n" for row in remainder)
        if groups:
            print(f"    remainder by start and end ({min(len(groups), REMAINDER_LINES)} of {len(groups)} groups, "
                  f"every path in {listing}):")
        for key, group in groups[:REMAINDER_LINES]:
            start, end, clocks, timing, count = describe_group(key, group)
            print(f"      {start} -> {end}, {clocks}, {timing}, {count} buffer{'s' if count > 1 else ''}")
        table = os.path.join(args.build, f"{level}_hold.rst")
        write_hold_table(table, level, stage["name"], rows, groups)
        print(f"    table in {table}")
    except (Fault, OSError, ValueError, KeyError, subprocess.SubprocessError) as error:
        report.cannot("hold buffers", share_limit, str(error))

    # CELL POWER
    if args.power_report:
        power_limit = f"{POWER_FACTOR} x baseline"
        try:
            baseline, row = baseline_cell_power(args.power_baseline, args.power_level)
            power_limit = f"{POWER_FACTOR} x {baseline:.3f} mW"
            cell_power, source, signed = report_cell_power(args.power_report)
            report.line("cell power", f"{cell_power:.3f} mW ({cell_power / baseline:.1%} of baseline)", power_limit,
                        cell_power <= POWER_FACTOR * baseline)
            print(f"    {source} of {signed.get('name', '?')} in {args.power_report}, "
                  f"verdict {signed.get('verdict', '?')}")
            print(f"    baseline {row['baseline']}, {row['run']}, from [{args.power_level}] of {args.power_baseline}")
        except (Fault, OSError, ValueError, KeyError, TypeError) as error:
            report.cannot("cell power", power_limit, str(error))

    verdict = "FAIL" if report.failed else "OPEN" if report.opened else "PASS"
    opened = f", {report.opened} open" if report.opened else ""
    print(f"targets {level}: {verdict}, {report.failed} failing{opened}, stage {stage['name']}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
