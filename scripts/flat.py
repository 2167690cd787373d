#!/usr/bin/env python3
"""Times the routed tile with its routed slices in place, one session for each mode and corner."""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")

# The platform's Liberty files of each corner, as the layout flow reads them, for every Vt the netlists use.
CELL_GROUPS = (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
               ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz"))
VTS = ("RVT", "LVT", "SLVT")
MACROS = ("fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64")
CLASSES = ("port_to_slice", "top_to_slice", "slice_to_top", "slice_to_port", "slice_to_slice")

# The inputs of a run: level, file name in its results, name in the session.
INPUTS = (("dpd_tile", "6_final.v", "FLAT_TILE_NETLIST"), ("dpd_slice", "6_final.v", "FLAT_SLICE_NETLIST"),
          ("dpd_tile", "6_final.spef", "FLAT_TILE_SPEF"), ("dpd_slice", "6_final.spef", "FLAT_SLICE_SPEF"))

# A warning that names an input, or a line of a netlist, a parasitics file or the SDC, is a fault in that file.
# Note that OpenSTA's own reader takes a coupling node NAME:INDEX for a pin where a net and an instance share the
# name (the leaf buffers of scan_en), and drops those nets, so these SPEFs fail under sta.
FILE_WARNING = re.compile(r"(?i)warning.*?(\S+\.(?:v|spef|sdc)),? line (\d+)")
ERROR = re.compile(r"^(\[ERROR|Error|ERROR)")


class Fault(Exception):
    pass


def libraries(platform, corner):
    folder = os.path.join(platform, "lib", "NLDM")
    names = [f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{tail}" for vt in VTS for group, tail in CELL_GROUPS]
    names += [f"{macro}.lib" for macro in MACROS]
    paths = [os.path.join(folder, name) for name in names]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise Fault(f"missing library {missing[0]}")
    return paths


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


def snapshot(sources, folder):
    """Copies the inputs, which the layout flow may be rewriting, and keeps a copy only if its file stood still."""
    os.makedirs(folder, exist_ok=True)
    copies = {}
    for name, path in sources.items():
        if not os.path.isfile(path):
            raise Fault(f"missing input {name}: {path}")
        copy = os.path.join(folder, f"{name.lower()}{os.path.splitext(path)[1]}")
        for _ in range(5):
            try:
                before = os.stat(path)
                shutil.copyfile(path, copy)
                after = os.stat(path)
            except FileNotFoundError:
                raise Fault(f"input {name} vanished while it was copied: {path}") from None
            if (before.st_mtime_ns, before.st_size) == (after.st_mtime_ns, after.st_size) \
                    and time.time() - after.st_mtime > 5:
                break
            time.sleep(10)
        else:
            raise Fault(f"input {path} kept changing while it was copied")
        if os.path.getsize(copy) == 0:
            raise Fault(f"empty input {name}: {path}")
        copies[name] = (copy, path, after.st_mtime, digest(copy))
    return copies


# SPEF SYNTAX
SPEF_LINES = {
    "names": re.compile(r"^\*\d+\s+\S+$"),
    "ports": re.compile(r"^\S+\s+[IOB](\s+\*[CLD]\s.*)?$"),
    "conn": re.compile(r"^\*[IP]\s+\S+\s+[IOB](\s+\*[CLD]\s.*)?$|^\*N\s+\S+\s+\*C\s.*$"),
    "cap": re.compile(r"^\d+\s+\S+(\s+\S+)?\s+[-+0-9.eE]+$"),
    "res": re.compile(r"^\d+\s+\S+\s+\S+\s+[-+0-9.eE]+$"),
}
SPEF_SECTIONS = {"*NAME_MAP": "names", "*PORTS": "ports", "*CONN": "conn", "*CAP": "cap", "*RES": "res"}


def check_spef(path, source):
    """Reads every line of a SPEF's nets. The timer skips lines that it can't read, so this is the parse check."""
    section, nets, open_net = "header", 0, False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            word = line.split()[0]
            if word in SPEF_SECTIONS:
                section = SPEF_SECTIONS[word]
                continue
            if word == "*D_NET":
                if open_net or len(line.split()) != 3:
                    raise Fault(f"{source} line {number}: net not closed or malformed: {line[:80]}")
                section, open_net, nets = "net", True, nets + 1
                continue
            if word == "*END":
                if not open_net:
                    raise Fault(f"{source} line {number}: *END outside a net")
                section, open_net = "between", False
                continue
            if section == "header" and word.startswith("*"):
                continue
            if section in SPEF_LINES and SPEF_LINES[section].match(line):
                continue
            raise Fault(f"{source} line {number}: unreadable in section {section}: {line[:80]}")
    if open_net or not nets:
        raise Fault(f"{source}: {'last net not closed' if open_net else 'no nets'}")


def check_headers(copies):
    """Each SPEF must be of the level that its netlist defines."""
    for level, name in (("dpd_tile", "FLAT_TILE_SPEF"), ("dpd_slice", "FLAT_SLICE_SPEF")):
        with open(copies[name][0], errors="replace") as handle:
            head = handle.read(4096)
        found = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', head, re.M)
        if not head.startswith("*SPEF") or not found:
            raise Fault(f"{copies[name][1]} is no SPEF")
        if found.group(1) != level:
            raise Fault(f"{copies[name][1]} is the parasitics of {found.group(1)}, not of {level}")
        check_spef(copies[name][0], copies[name][1])
    for level, name in (("dpd_tile", "FLAT_TILE_NETLIST"), ("dpd_slice", "FLAT_SLICE_NETLIST")):
        with open(copies[name][0], errors="replace") as handle:
            modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", handle.read(), re.M)
        if level not in modules:
            raise Fault(f"{copies[name][1]} defines no module {level}")


def read_log(log, inputs):
    faults = []
    for line in open(log, errors="replace"):
        line = line.rstrip()
        if FILE_WARNING.search(line) or ("warning" in line.lower() and any(path in line for path in inputs)):
            faults.append(line)
        elif ERROR.match(line):
            faults.append(line)
    return faults


def read_results(path):
    values = {}
    for line in open(path):
        key, _, value = line.rstrip("\n").partition("\t")
        values[key] = value
    return values


def session(args, mode, corner, copies, folder):
    os.makedirs(folder, exist_ok=True)
    for name in ("results.tsv", "boundary_paths.tsv"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    env = dict(os.environ)
    env.update({name: copy for name, (copy, *_rest) in copies.items()})
    env.update({
        "FLAT_SDC": os.path.join(args.constraints, f"dpd_tile.{mode}.sdc"),
        "FLAT_LIBS": " ".join(libraries(args.platform, corner)),
        "FLAT_OUT": folder,
        "FLAT_PATHS": str(args.paths),
    })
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
    faults = []
    if code != 0:
        faults.append(f"session ended with {code}")
        faults += [line.rstrip() for line in open(log, errors="replace") if line.startswith("flat timing failed")]
    faults += read_log(log, [env[name] for name in copies] + [env["FLAT_SDC"]])
    results = os.path.join(folder, "results.tsv")
    values = read_results(results) if code == 0 and os.path.exists(results) else {}
    if code == 0 and not values:
        faults.append("no results written")
    return values, list(dict.fromkeys(faults)), seconds


def number(values, key):
    text = values.get(key, "")
    try:
        return float(text)
    except ValueError:
        return None


def judge(values):
    faults = []
    if not values:
        return faults
    if int(values.get("unannotated", "1")) > 0:
        faults.append(f"{values.get('unannotated')} loaded nets without parasitics")
    if int(values.get("partially_unannotated", "1")) > 0:
        faults.append(f"{values.get('partially_unannotated')} nets partly without parasitics")
    if int(values.get("slices", "0")) < 1:
        faults.append("no slice instance")
    for key in ("setup", "hold", "boundary_setup", "boundary_hold"):
        slack = number(values, key)
        if slack is None:
            faults.append(f"no {key.replace('_', ' ')} slack")
        elif slack < 0:
            faults.append(f"{key.replace('_', ' ')} slack {slack:.2f} ps")
    return faults


def cell(values, key):
    slack = number(values, key)
    return "--" if slack is None else f"{slack:.1f}"


def summary(args, copies, rows, paths):
    lines = ["Flat timing of dpd_tile with its routed slices (ps)", ""]
    lines.append("Inputs:")
    for name, (_copy, source, mtime, sha) in copies.items():
        stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(mtime))
        lines.append(f"  {source}  {stamp} UTC  sha256 {sha}")
    lines.append("")
    header = f"{'mode':6} {'corner':6} {'setup':>8} {'hold':>8} {'bnd setup':>10} {'bnd hold':>9} " \
             f"{'unannot.':>8} {'time s':>7}  result"
    lines += [header, "-" * len(header)]
    for mode, corner, values, faults, seconds in rows:
        verdict = "PASS" if not faults else "FAIL: " + "; ".join(faults[:3])
        lines.append(f"{mode:6} {corner:6} {cell(values, 'setup'):>8} {cell(values, 'hold'):>8} "
                     f"{cell(values, 'boundary_setup'):>10} {cell(values, 'boundary_hold'):>9} "
                     f"{values.get('unannotated', '--'):>8} {seconds:7.0f}  {verdict}")
    lines.append("")
    lines.append("Boundary hold by class (start to end):")
    lines.append(f"  {'':11} " + "  ".join(f"{name.replace('_to_', ' to '):>14}" for name in CLASSES))
    for mode, corner, values, _faults, _seconds in rows:
        lines.append(f"  {mode:6} {corner:4} " + "  ".join(f"{cell(values, f'{name}_hold'):>14}" for name in CLASSES))
    lines.append("")
    # Each path once, at the mode and corner where it is worst.
    worst = {}
    for slack, mode, corner, kind, start, stop in sorted(paths):
        worst.setdefault((start, stop), (slack, mode, corner, kind))
    ranked = sorted(worst.items(), key=lambda item: item[1][0])
    shown = ranked[:args.listed]
    for name in CLASSES:
        first = next((item for item in ranked if item[1][3] == name), None)
        if first and first not in shown:
            shown.append(first)
    lines.append(f"Worst boundary hold paths, and the worst of each class, at their worst mode and corner "
                 f"({args.paths} a class in MODE_CORNER/boundary_paths.tsv):")
    for (start, stop), (slack, mode, corner, kind) in shown:
        lines.append(f"  {slack:7.2f}  {mode:5} {corner}  {kind.replace('_to_', ' to '):14}  {start} -> {stop}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="OpenSTA or a tool that takes its commands")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "flat_timing.tcl"))
    parser.add_argument("--platform", required=True)
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--slice-results", required=True)
    parser.add_argument("--tile-results", required=True)
    parser.add_argument("--slice-spef", help="in place of the slice's own, for the cases")
    parser.add_argument("--tile-spef", help="in place of the tile's own, for the cases")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--build", default="build/flat")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="s for each session")
    parser.add_argument("--paths", type=int, default=10, help="boundary hold paths listed for each session")
    parser.add_argument("--listed", type=int, default=8, help="boundary hold paths in the summary")
    args = parser.parse_args()

    for corner in args.corners:
        if corner not in CORNERS:
            parser.error(f"unknown corner {corner}")
    args.build = os.path.abspath(args.build)
    args.constraints = os.path.abspath(args.constraints)
    os.makedirs(args.build, exist_ok=True)
    summary_path = os.path.join(args.build, "summary.txt")
    if os.path.exists(summary_path):
        os.remove(summary_path)

    results = {"dpd_tile": args.tile_results, "dpd_slice": args.slice_results}
    sources = {name: os.path.join(results[level], file) for level, file, name in INPUTS}
    if args.slice_spef:
        sources["FLAT_SLICE_SPEF"] = args.slice_spef
    if args.tile_spef:
        sources["FLAT_TILE_SPEF"] = args.tile_spef
    try:
        for mode in args.modes:
            sdc = os.path.join(args.constraints, f"dpd_tile.{mode}.sdc")
            if not os.path.isfile(sdc):
                raise Fault(f"missing constraints {sdc}")
        copies = snapshot(sources, os.path.join(args.build, "inputs"))
        check_headers(copies)
    except Fault as fault:
        with open(summary_path, "w") as handle:
            handle.write(f"Flat timing of dpd_tile with its routed slices\n\nFAIL: {fault}\n")
        print(f"flat timing: FAIL: {fault}")
        return 1

    rows, paths = [], []
    for mode in args.modes:
        for corner in args.corners:
            values, faults, seconds = session(args, mode, corner, copies, os.path.join(args.build, f"{mode}_{corner}"))
            try:
                faults += judge(values)
            except ValueError as error:
                faults.append(f"unreadable results: {error}")
            rows.append((mode, corner, values, faults, seconds))
            verdict = "PASS" if not faults else "FAIL: " + "; ".join(faults[:3])
            print(f"flat timing {mode} {corner}: setup {cell(values, 'setup')} hold {cell(values, 'hold')} "
                  f"boundary setup {cell(values, 'boundary_setup')} hold {cell(values, 'boundary_hold')} "
                  f"({seconds:.0f} s) {verdict}", flush=True)
            listed = os.path.join(args.build, f"{mode}_{corner}", "boundary_paths.tsv")
            if values and os.path.exists(listed):
                for line in open(listed):
                    check, slack, kind, start, stop = line.rstrip("\n").split("\t")
                    if check == "hold":
                        paths.append((float(slack), mode, corner, kind, start, stop))

    text = summary(args, copies, rows, paths)
    with open(summary_path, "w") as handle:
        handle.write(text)
    print(text, end="")
    failed = [row for row in rows if row[3]]
    print(f"flat timing: {'FAIL' if failed else 'PASS'} ({len(rows) - len(failed)} of {len(rows)} sessions clean)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
