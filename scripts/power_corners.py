#!/usr/bin/env python3

import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib

from flat import CORNERS, Fault, check_spef, libraries
from release_tables import list_table, read_reasons, reason_for

SRAMS = ("fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64")
BENCH_FILES = ("tb/tb_ahb_monitor.sv", "tb/tb_dpd_tile.sv")
SRAM_MODELS = tuple(f"tb/macros/{sram}.v" for sram in SRAMS)
# Leakage at SS against TT, as the platform's cells give it; the check only catches a corner read twice.
LEAKAGE_RATIO = (3.0, 15.0)


def digest(paths, words=()):
    sha = hashlib.sha256()
    for word in words:
        sha.update(word.encode() + b"\n")
    for path in paths:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    return sha.hexdigest()


def need(path, what):
    if not os.path.isfile(path):
        raise Fault(f"missing input {what}: {path}")
    if os.path.getsize(path) == 0:
        raise Fault(f"empty input {what}: {path}")
    return path


# ACTIVITY
def single_vt(source, target):
    """The platform has simulation models for its RVT cells only, and the other Vts are the same functions."""
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            writing.write(re.sub(r"(_ASAP7_75t_)(SL|L)\b", r"\1R", line))


def read_saif(path, out):
    """Writes each net of the tile and of its slices with its toggle density (per ns) and duty."""
    scopes, blocks, rows = [], [], 0
    duration = scale = None
    record = re.compile(r"^\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\)(?:\s+\(\w+ \d+\))*?\s+\(TC (\d+)\)")
    scale_ps = {"1ps": 1e-3, "1ns": 1.0, "10ps": 1e-2, "100ps": 1e-1, "1fs": 1e-6}
    with open(path, errors="replace") as handle, open(out, "w") as writing:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text.startswith("(INSTANCE"):
                parts = text.split()
                if len(parts) != 2:
                    raise Fault(f"{path} line {number}: unreadable instance: {text[:80]}")
                scopes.append(parts[1])
                blocks.append("instance")
                continue
            if text == "(NET":
                blocks.append("net")
                continue
            if text == ")":
                if not blocks:
                    raise Fault(f"{path} line {number}: unbalanced parenthesis")
                if blocks.pop() == "instance":
                    scopes.pop()
                continue
            if text.startswith("(DURATION"):
                duration = float(text.split()[1].rstrip(")"))
                continue
            if text.startswith("(TIMESCALE"):
                scale = scale_ps.get(text.split()[1].rstrip(")"))
                continue
            if text.startswith(("(SAIFILE", "(SAIFVERSION", "(DIRECTION", "(PROGRAM_NAME", "(DIVIDER")):
                if text.startswith("(SAIFILE"):
                    blocks.append("file")
                continue
            found = record.match(text)
            if not found or not blocks or blocks[-1] != "net":
                raise Fault(f"{path} line {number}: unreadable: {text[:80]}")
            if len(scopes) < 2 or scopes[1] != "dut":
                continue
            inside = scopes[2:]
            sliced = bool(inside) and re.fullmatch(r"u_slice_\d+", inside[0]) is not None
            depth = len(inside) - sliced
            pin = found.group(1).replace("\\", "")
            if depth > 1 or (depth == 1 and not re.fullmatch(r"[A-Z][A-Z0-9]*", pin)):
                continue
            if duration is None or scale is None:
                raise Fault(f"{path}: nets before DURATION or TIMESCALE")
            low, high, toggles = map(int, found.group(2, 3, 4))
            name = "/".join(inside + [pin])
            duty = high / (low + high) if low + high else 0.0
            writing.write(f"{name}\t{toggles / (duration * scale):.6g}\t{duty:.6g}\n")
            rows += 1
    if blocks:
        raise Fault(f"{path}: file ends inside a block")
    if not rows or not duration:
        raise Fault(f"{path}: no nets of the tile")
    return rows, duration * scale


def activity(args, folder):
    os.makedirs(folder, exist_ok=True)
    models = sorted(glob.glob(os.path.join(args.platform, "verilog", "stdcell", "asap7sc7p5t_*_RVT_TT_*.v")))
    if not models:
        raise Fault(f"missing cell models in {args.platform}/verilog/stdcell")
    netlists = {"tile": need(os.path.join(args.tile_results, "6_final.v"), "tile netlist"),
                "slice": need(os.path.join(args.slice_results, "6_final.v"), "slice netlist")}
    bench = [os.path.join(args.bench_root, path) for path in SRAM_MODELS + BENCH_FILES]
    sources = [need(path, "bench source") for path in bench + [args.trace]]
    workload = args.workload or os.path.join(args.bench_root, "tests", "cases", "workload")
    need(os.path.join(workload, "stim.hex"), "workload run")
    inputs = list(netlists.values()) + sources + models + sorted(glob.glob(os.path.join(workload, "*")))
    stamp = digest(inputs, [args.simulator, args.period])
    table = os.path.join(folder, "activity.tsv")
    saif = os.path.join(folder, "activity.saif")
    stamp_path = os.path.join(folder, "stamp")
    if os.path.isfile(saif) and os.path.isfile(stamp_path) and open(stamp_path).read().strip() == stamp:
        info = json.load(open(os.path.join(folder, "activity.json")))
        nets, length = read_saif(saif, table)
        info.update(nets=nets, ns=length)
        print(f"power corners: activity of {nets} nets and pins over {length:.0f} ns, from the last run "
              f"of unchanged inputs", flush=True)
        return table, info
    for name in ("stamp", "activity.tsv", "activity.json", "activity.saif"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))

    copies = []
    for level, path in netlists.items():
        copies.append(os.path.join(folder, f"{level}.v"))
        single_vt(path, copies[-1])
    started = time.time()
    build = shlex.split(args.simulator) + [
        "--binary", "--timing", "--trace-saif", "--top-module", "tb_dpd_tile", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-DFUNCTIONAL", "-DUNIT_DELAY=",
        "--x-initial", "unique", "--x-assign", "unique", "-j", str(args.threads),
        "-Mdir", os.path.join(folder, "obj"), "-o", "bench"] + copies + models + sources
    log = os.path.join(folder, "build.log")
    with open(log, "w") as handle:
        try:
            code = subprocess.run(build, stdout=handle, stderr=subprocess.STDOUT, timeout=args.sim_timeout).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    if code != 0:
        raise Fault(f"bench build ended with {code}, see {log}")
    run = [os.path.join(folder, "obj", "bench"), f"+case={workload}", f"+period_ns={args.period}", f"+saif={saif}"]
    log = os.path.join(folder, "workload.log")
    with open(log, "w") as handle:
        try:
            code = subprocess.run(run, stdout=handle, stderr=subprocess.STDOUT, timeout=args.sim_timeout).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    lines = [line.strip() for line in open(log, errors="replace") if line.strip() and not line.startswith("- ")]
    if code != 0 or not lines or lines[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        raise Fault(f"workload run ended with {code} and without BENCH PASS, see {log}")
    nets, length = read_saif(saif, table)
    info = {"nets": nets, "ns": length, "seconds": round(time.time() - started)}
    json.dump(info, open(os.path.join(folder, "activity.json"), "w"))
    with open(stamp_path, "w") as handle:
        handle.write(stamp + "\n")
    print(f"power corners: activity of {nets} nets and pins over {length:.0f} ns ({info['seconds']} s)", flush=True)
    return table, info


# POWER SESSIONS
def port_lines(sdc, out):
    """The SDC's port drivers and loads, for a session without its clocks."""
    text = open(sdc).read().replace("\\\n", " ")
    lines = [line.strip() for line in text.splitlines()
             if re.match(r"\s*set_(driving_cell|load|input_transition)\s", line)]
    if not lines:
        raise Fault(f"{sdc} sets no port driver or load")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return out


def session(args, corner, inputs, folder):
    os.makedirs(folder, exist_ok=True)
    results = os.path.join(folder, "results.tsv")
    if os.path.exists(results):
        os.remove(results)
    env = dict(os.environ)
    env.update(inputs)
    env.update({"POWER_LIBS": " ".join(libraries(args.platform, corner)), "POWER_OUT": folder})
    log = os.path.join(folder, "session.log")
    command = [args.timer, "-no_init", "-threads", str(args.threads), "-exit", args.script]
    started = time.time()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    seconds = time.time() - started
    if code != 0 or not os.path.exists(results):
        failed = [line.strip() for line in open(log, errors="replace") if line.startswith("power failed")]
        raise Fault(f"{corner} session ended with {code}: {'; '.join(failed) or 'no results'}, see {log}")
    return read_results(results, corner), seconds


def read_results(path, corner):
    values = {"power": {}, "instances": {}}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "power" and len(fields) == 5:
                values["power"][tuple(fields[1:4])] = float(fields[4])
            elif fields[0] == "instances" and len(fields) == 4:
                values["instances"][tuple(fields[1:3])] = int(fields[3])
            elif len(fields) == 2:
                values[fields[0]] = int(fields[1])
            else:
                raise ValueError
        except ValueError:
            raise Fault(f"{corner} results line {number}: unreadable: {line.strip()[:80]}") from None
    for key in ("slices", "unannotated_nets", "annotated_drivers", "unannotated_ports", "propagated_drivers"):
        if key not in values:
            raise Fault(f"{corner} results: missing section {key}")
    if not values["power"]:
        raise Fault(f"{corner} results: missing section power")
    return values


# FIGURES
def stated_srams(limits):
    """mW that the project states for each SRAM beyond its Liberty, the same at every corner."""
    stated = {}
    for path in limits:
        data = tomllib.load(open(need(path, "limits"), "rb"))
        for name, milliwatts in data.get("power", {}).get("macro_mw", {}).items():
            if name in SRAMS:
                stated[name] = float(milliwatts)
    missing = [name for name in SRAMS if name not in stated]
    if missing:
        raise Fault(f"no stated power for {', '.join(missing)} in {', '.join(limits)}")
    return stated


def level_parts(values, owner, srams):
    """mW of one owner (top or a slice): cells' dynamic and leakage, SRAM Liberty and SRAM stated."""
    def part(kind, *names):
        return 1e3 * sum(values["power"].get((owner, kind, name), 0.0) for name in names)
    parts = {"dynamic": part("cells", "internal", "switching"), "leakage": part("cells", "leakage"),
             "sram_dynamic": part("sram", "internal", "switching"), "sram_leakage": part("sram", "leakage"),
             "sram_stated": srams}
    if parts["dynamic"] <= 0:
        raise Fault(f"no cell power for {owner}")
    parts["sram"] = parts["sram_dynamic"] + parts["sram_leakage"] + parts["sram_stated"]
    parts["total"] = parts["dynamic"] + parts["leakage"] + parts["sram"]
    return parts


def sram_counts(netlist):
    text = open(netlist).read()
    return {name: len(re.findall(rf"^\s*{name}\s+\S+\s*\(", text, re.M)) for name in SRAMS}


def signoff_figures(folder, slice_run, tile_run):
    figures = {}
    for level, run in (("dpd_slice", slice_run), ("dpd_tile", tile_run)):
        path = need(os.path.join(folder, run, "report.json"), f"{run} sign-off report")
        try:
            report = json.load(open(path))
            check = report["checks"]["power"]
            total = next(item["text"] for item in check["items"] if item["name"] == "total")
            figures[level] = {
                "total": float(report["figures"]["power_mw"]),
                "leakage": float(report["figures"]["leakage_power_mw"]),
                "macro": float(report["figures"]["macro_power_mw"])}
        except (KeyError, ValueError, StopIteration, json.JSONDecodeError) as error:
            raise Fault(f"{path}: missing section power ({error})") from None
        found = re.search(r"corner (\w+)", total)
        if not found:
            raise Fault(f"{path}: unreadable power item: {total[:80]}")
        figures[level]["corner"] = found.group(1)
    return figures


def percent(ours, theirs):
    return 100.0 * (ours - theirs) / theirs


def write_tables(args, figures, compared, activity_info, annotated):
    title = "Workload power of dpd_tile and dpd_slice by corner"
    text = [title, "=" * len(title), ""]
    names = {"slice": "dpd_slice (mean of four)", "tile": "dpd_tile, four slices included"}
    rows = []
    for level in ("slice", "tile"):
        for corner in args.corners:
            parts = figures[corner][level]
            rows.append([names[level], corner,
                         f"{parts['dynamic']:.2f}", f"{parts['leakage']:.3f}",
                         f"{parts['sram_dynamic'] + parts['sram_leakage']:.2f}", f"{parts['sram_stated']:.2f}",
                         f"{parts['total']:.2f} (est.)", f"{100 * parts['sram'] / parts['total']:.0f} %"])
    text.append(list_table("Workload power (mW)", ["Level", "Corner", "Cells, dynamic", "Cells, leakage",
                                                   "SRAM, Liberty", "SRAM, stated", "Total", "SRAM share"],
                           rows, [22, 8, 10, 10, 10, 10, 12, 8]))
    rows = []
    for corner in args.corners:
        parts = figures[corner]
        rows.append([corner] + [f"{parts[slice_name]['total']:.2f}" for slice_name in parts["slices"]]
                    + [f"{parts['top']['total']:.2f}"])
    text.append(list_table("Power of each slice in place and of the top alone (mW, est.)",
                           ["Corner"] + figures[args.corners[0]]["slices"] + ["top"], rows))
    rows = []
    for name, ours, theirs, difference, reason in compared:
        rows.append([name, f"{ours:.2f}", f"{theirs:.2f}", f"{difference:+.1f} %", reason])
    text.append(list_table("TT against sign-off (mW)", ["Figure", "This run", "Sign-off", "Difference", "Reason"],
                           rows, [16, 10, 10, 10, 54]))
    ratio = figures["SS"]["tile"]["leakage"] / figures["TT"]["tile"]["leakage"] \
        if "SS" in figures and "TT" in figures else None
    notes = [f"The activity is that of the bench's workload run ({activity_info['ns']:.0f} ns, "
             f"{activity_info['nets']} nets and cell pins), simulated on the routed netlists without cell delays, "
             f"so glitches are not counted. The simulation recorded {min(annotated.values()):.1f} % of the driven "
             "nets, and the timer propagates the rest through their cells (register outputs and inverters that the "
             "simulator's SAIF leaves out).",
             "The SRAMs have typical Liberty only, which is used at every corner, and the project states a further "
             f"{', '.join(f'{mw:g} mW for {name}' for name, mw in sorted(args.stated.items()))}. Every total that "
             "holds an SRAM is therefore an estimate (est.), and the SRAM columns give its share.",
             "Dynamic power is internal and switching power. The SRAM columns hold the macros' own power, "
             "leakage included."]
    if ratio:
        notes.append(f"Cell leakage at SS is {ratio:.1f} times that at TT.")
    text += [" ".join(notes[:2]), "", " ".join(notes[2:]), ""]
    with open(os.path.join(args.build, "power_corners.rst"), "w") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--simulator", required=True, help="the simulator's command that takes Verilator's options")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "power_corners.tcl"))
    parser.add_argument("--trace", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                        "power_trace.sv"))
    parser.add_argument("--platform", required=True)
    parser.add_argument("--slice-results", required=True)
    parser.add_argument("--tile-results", required=True)
    parser.add_argument("--sdc", default="constraints/dpd_tile.func.sdc")
    parser.add_argument("--limits", nargs="+", default=["signoff/dpd_slice.limits.toml", "signoff/dpd_tile.limits.toml"])
    parser.add_argument("--tile-toml", default="signoff/dpd_tile.toml")
    parser.add_argument("--signoff-runs", required=True, help="folder with the sign-off runs of both levels")
    parser.add_argument("--slice-run", default="dpd_slice", help="the slice's sign-off run in that folder")
    parser.add_argument("--tile-run", default="dpd_tile", help="the tile's sign-off run in that folder")
    parser.add_argument("--bench-root", default=".", help="folder that holds the bench's tb/ and tests/cases/")
    parser.add_argument("--workload", help="the workload run folder, tests/cases/workload of the bench by default")
    parser.add_argument("--period", default="0.8889", help="clk_dsp period of the workload run, ns")
    parser.add_argument("--reasons", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                          "release_reasons.toml"))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--build", default="build/release")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
    parser.add_argument("--timeout", type=int, default=900, help="s for each power session")
    parser.add_argument("--sim-timeout", type=int, default=3600, help="s for the bench's build and its run")
    parser.add_argument("--min-annotated", type=float, default=95.0, help="%% of driven nets with recorded activity")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="difference from sign-off that needs a reason")
    args = parser.parse_args()

    started = time.time()
    args.build = os.path.abspath(args.build)
    folder = os.path.join(args.build, "power")
    os.makedirs(folder, exist_ok=True)
    for name in ("power_corners.rst", "power_corners.txt"):
        if os.path.exists(os.path.join(args.build, name)):
            os.remove(os.path.join(args.build, name))

    def fail(message):
        line = f"power corners: FAIL: {message}"
        with open(os.path.join(args.build, "power_corners.txt"), "w") as handle:
            handle.write(line + "\n")
        print(line)
        return 1

    try:
        for corner in args.corners:
            if corner not in CORNERS:
                raise Fault(f"unknown corner {corner}")
        for corner in CORNERS:
            if corner not in args.corners:
                raise Fault(f"corner {corner} missing from the run")
        for corner in args.corners:
            libraries(args.platform, corner)
        inputs = {"POWER_TILE_NETLIST": need(os.path.join(args.tile_results, "6_final.v"), "tile netlist"),
                  "POWER_SLICE_NETLIST": need(os.path.join(args.slice_results, "6_final.v"), "slice netlist"),
                  "POWER_TILE_SPEF": need(os.path.join(args.tile_results, "6_final.spef"), "tile parasitics"),
                  "POWER_SLICE_SPEF": need(os.path.join(args.slice_results, "6_final.spef"), "slice parasitics")}
        stated = stated_srams(args.limits)
        tile_toml = tomllib.load(open(need(args.tile_toml, "tile sign-off settings"), "rb"))
        counted_slice = tile_toml.get("power", {}).get("macro_mw", {}).get("dpd_slice")
        if not isinstance(counted_slice, (int, float)):
            raise Fault(f"{args.tile_toml} states no power.macro_mw.dpd_slice")
        signoff = signoff_figures(args.signoff_runs, args.slice_run, args.tile_run)
        for level, values in signoff.items():
            if values["corner"] != "TT":
                raise Fault(f"the {level} sign-off measured power at {values['corner']}, not TT")
        reasons = read_reasons(need(args.reasons, "reasons"), "power")
        for path in (inputs["POWER_TILE_SPEF"], inputs["POWER_SLICE_SPEF"]):
            check_spef(path, path)
        inputs["POWER_PORTS"] = port_lines(need(args.sdc, "tile constraints"), os.path.join(folder, "ports.sdc"))
        table, activity_info = activity(args, os.path.join(folder, "activity"))
        inputs["POWER_ACTIVITY"] = table
    except (Fault, ValueError, OSError, tomllib.TOMLDecodeError) as error:
        return fail(error)

    counts = {"top": sram_counts(inputs["POWER_TILE_NETLIST"]), "slice": sram_counts(inputs["POWER_SLICE_NETLIST"])}
    args.stated = stated
    results, seconds = {}, {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {corner: pool.submit(session, args, corner, inputs, os.path.join(folder, corner))
                   for corner in args.corners}
        faults = []
        for corner, future in futures.items():
            try:
                results[corner], seconds[corner] = future.result()
            except Fault as error:
                faults.append(str(error))
    if faults:
        return fail("; ".join(faults))

    figures, annotated = {}, {}
    try:
        for corner, values in results.items():
            if values["slices"] != 4:
                raise Fault(f"{corner}: {values['slices']} slices in the tile, not 4")
            if values["unannotated_nets"] > 0:
                raise Fault(f"{corner}: {values['unannotated_nets']} nets without parasitics")
            if values["unannotated_ports"] > 0:
                raise Fault(f"{corner}: {values['unannotated_ports']} input ports without activity")
            covered = values["annotated_drivers"] / (values["annotated_drivers"] + values["propagated_drivers"])
            if covered < args.min_annotated / 100:
                raise Fault(f"{corner}: {values['propagated_drivers']} driven nets without recorded activity "
                            f"({100 * covered:.2f} % recorded, at least {args.min_annotated:g} % needed)")
            annotated[corner] = 100 * covered
            owners = sorted({key[0] for key in values["power"]} - {"top"})
            slice_stated = sum(stated[name] * count for name, count in counts["slice"].items())
            top_stated = sum(stated[name] * count for name, count in counts["top"].items())
            each = {owner: level_parts(values, owner, slice_stated) for owner in owners}
            top = level_parts(values, "top", top_stated)
            mean = {key: sum(parts[key] for parts in each.values()) / len(each) for key in top}
            tile = {key: top[key] + sum(parts[key] for parts in each.values()) for key in top}
            figures[corner] = {"slice": mean, "tile": tile, "top": top, "slices": owners, **each}
            print(f"power corners {corner}: slice {mean['total']:.2f} mW, tile {tile['total']:.2f} mW "
                  f"(SRAM {tile['sram']:.2f}, cell leakage {tile['leakage']:.3f}) in {seconds[corner]:.0f} s",
                  flush=True)

        compared, unexplained = [], []
        if "TT" in figures:
            signoff_top = signoff["dpd_tile"]["total"] - 4 * counted_slice
            for name, ours, theirs in (("slice", figures["TT"]["slice"]["total"], signoff["dpd_slice"]["total"]),
                                       ("tile_top", figures["TT"]["top"]["total"], signoff_top),
                                       ("tile", figures["TT"]["tile"]["total"], signoff["dpd_tile"]["total"])):
                difference = percent(ours, theirs)
                entry = reason_for(reasons, difference, figure=name) if abs(difference) > args.limit_pct else None
                if abs(difference) > args.limit_pct and entry is None:
                    unexplained.append(f"{name} {difference:+.1f} %")
                reason = entry["reason"] if entry else ("within the limit" if abs(difference) <= args.limit_pct
                                                        else "NO REASON")
                compared.append((name.replace("_", " "), ours, theirs, difference, " ".join(reason.split())))
        ratio = figures["SS"]["tile"]["leakage"] / figures["TT"]["tile"]["leakage"]
        if not LEAKAGE_RATIO[0] <= ratio <= LEAKAGE_RATIO[1]:
            unexplained.append(f"cell leakage at SS is {ratio:.1f} times TT")
        write_tables(args, figures, compared, activity_info, annotated)
    except (Fault, KeyError, ZeroDivisionError) as error:
        return fail(error)

    elapsed = time.time() - started
    if unexplained:
        return fail(f"differences from sign-off without a reason: {', '.join(unexplained)}")
    tt = figures["TT"]
    line = (f"power corners: PASS: slice {figures['SS']['slice']['total']:.1f} / {tt['slice']['total']:.1f} / "
            f"{figures['FF']['slice']['total']:.1f} mW, tile {figures['SS']['tile']['total']:.1f} / "
            f"{tt['tile']['total']:.1f} / {figures['FF']['tile']['total']:.1f} mW at SS / TT / FF, estimates "
            f"({elapsed:.0f} s)")
    with open(os.path.join(args.build, "power_corners.txt"), "w") as handle:
        handle.write(line + "\n")
    print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
