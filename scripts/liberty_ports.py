#!/usr/bin/env python3

import argparse
import concurrent.futures
import fnmatch
import os
import re
import subprocess
import sys
import time

from flat import CORNERS, Fault, libraries
from port_compare import (ABSENT, CHECKS, KINDS, NO_REPORT, REASON_KEYS, RESET_PINS, RESET_TOLERANCE_PS, UNTIMED,
                          judge_table, matches, read_table, write_table)
from release_tables import read_signed_reasons

LEVELS = ("dpd_slice", "dpd_tile")
MODES = ("func", "shift")
VIEWS = {"SS": "slow", "TT": "typ", "FF": "fast"}


def need(path, what):
    if not os.path.isfile(path):
        raise Fault(f"missing input {what}: {path}")
    if os.path.getsize(path) == 0:
        raise Fault(f"empty input {what}: {path}")
    return path


# WRAPPER
def wrapper(level, netlist, out):
    """A top with the level's own ports around one instance of its Liberty cell."""
    text = open(netlist).read()
    found = re.search(rf"^module\s+{level}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not found:
        raise Fault(f"{netlist} defines no module {level}")
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", found.group(1), re.M)
    if not ports:
        raise Fault(f"{netlist}: no port declarations in {level}")
    lines = [f"module {level}_ports ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append(f"  {level} u_block ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("endmodule")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return out


def model_sdc(source, corner, out):
    """The hand-off SDC with each budget counted from the clock pin. The timer counts a budget from its reference
    register's arrival, derated late for a maximum and early for a minimum, so the SDC's mean arrival is added with
    the same derate, or the reference register's own early or late arrival where the SDC gives it."""
    view = VIEWS[corner]
    means, references, lines, derates, arrivals = {}, {}, [], {}, {}
    in_gates = False
    for number, line in joined(source):
        where = f"{source} line {number}"
        # The clock gates inside the block are found by query and get clocks on their outputs. A model of the block
        # has no gate inside, so the section is left out up to the uncertainty that follows it.
        if re.match(r"^# CLOCK GATES\s*$", line):
            in_gates = True
            continue
        if in_gates:
            if re.match(r"^set_clock_uncertainty\s", line):
                in_gates = False
            else:
                continue
        derate = re.match(r"^set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([\d.]+)\s*$", line)
        if derate:
            derates[derate.group(1), derate.group(2)] = float(derate.group(3))
        generated = re.match(r"^(\s*)create_generated_clock\s.*-name\s+(\S+)\s.*-source\s+\[get_ports\s+(\w+)\]", line)
        if generated:
            # A clock defined inside the block becomes a virtual clock, so that the lines naming it still apply.
            indent, name, master = generated.groups()
            lines.append(f"{indent}create_clock -name {name} -period [get_property [get_clocks {master}] period]")
            continue
        # Where the SDC gives the early and late arrival at the register that sign-off counts from, those are
        # taken as they are, in place of the derated mean.
        arrival = re.match(r"^#\s*(\w+) reference arrival \(ps\):\s*(.*)$", line)
        if arrival:
            values = {name: (float(early), float(late)) for name, early, late in
                      re.findall(r"(\w+)\s+(-?[\d.]+)\s+(-?[\d.]+)", arrival.group(2))}
            if view not in values:
                raise Fault(f"{where}: no {view} reference arrival for {arrival.group(1)}")
            arrivals[arrival.group(1)] = values[view]
            lines.append(line)
            continue
        mean = re.match(r"^#\s*(\w+) mean arrival \(ps\):\s*(.*)$", line)
        if mean:
            values = dict(re.findall(r"(\w+)\s+(-?[\d.]+)", mean.group(2)))
            if view not in values:
                raise Fault(f"{where}: no {view} mean arrival for {mean.group(1)}")
            means[mean.group(1)] = float(values[view])
            lines.append(line)
            continue
        reference = re.match(r"^set\s+(\w+)\s+\[list\s+-clock\s+(\w+)\s+-reference_pin\s+\[get_pins\s+\{[^}]+\}\]\]\s*$",
                             line)
        if reference:
            name, clock = reference.groups()
            if clock not in means:
                raise Fault(f"{where}: reference for {clock} without its mean arrival")
            references[name] = clock
            lines.append(f"set {name} [list -clock {clock}]")
            continue
        delay = re.match(r"^(set_(input|output)_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(-?[\d.]+)\s+(.+)$", line)
        if delay:
            command, side, name, bound, value, objects = delay.groups()
            if name not in references:
                raise Fault(f"{where}: ${name} names no reference register")
            timing = "late" if bound == "-max" else "early"
            clock = references[name]
            if clock in arrivals:
                latency = arrivals[clock][1 if timing == "late" else 0]
            else:
                if derates.get((timing, "cell")) != derates.get((timing, "net")) or (timing, "cell") not in derates:
                    raise Fault(f"{where}: no single {timing} derate of the clock tree before this budget")
                latency = means[clock] * derates[timing, "cell"]
            shifted = float(value) + (latency if side == "input" else -latency)
            lines.append(f"{command} {{*}}${name} {bound} {shifted:.1f} {objects}")
            continue
        if "reference_pin" in line or re.search(r"set_(input|output)_delay", line) or \
                any(f"${name}" in line for name in references):
            raise Fault(f"{where}: unreadable budget: {line.strip()[:80]}")
        lines.append(line)
    if not references:
        raise Fault(f"{source}: no budget reference")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return out


def joined(path):
    """The lines of a Tcl file with their continuations joined, each with the number of its first line."""
    start, pending = None, ""
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if start is None:
            start = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield start, pending + line
        start, pending = None, ""
    if pending:
        yield start, pending


# SESSIONS
def session(args, name, settings, folder):
    os.makedirs(folder, exist_ok=True)
    results = os.path.join(folder, "results.tsv")
    if os.path.exists(results):
        os.remove(results)
    env = dict(os.environ)
    env.update({"PORTS_SPEF": "", "PORTS_OUT": folder})
    env.update(settings)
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
        failed = [line.strip() for line in open(log, errors="replace") if line.startswith("liberty ports failed")]
        raise Fault(f"{name} session ended with {code}: {'; '.join(failed) or 'no results'}, see {log}")
    faults = [line.strip() for line in open(log, errors="replace")
              if re.search(r"(?i)(error|warning).*(\.sdc|\.v|\.spef|\.lib),? line \d+", line)
              or re.match(r"^\[?ERROR", line)]
    if faults:
        raise Fault(f"{name}: {faults[0]}")
    return read_results(results, name), seconds


def read_results(path, name):
    """Each port's setup and hold slack (ps, or None where the session times no path through it)."""
    slacks, ports = {}, None
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "ports" and len(fields) == 2:
                ports = int(fields[1])
            elif fields[0] == "clock_ports" and len(fields) == 2:
                continue
            elif fields[0] == "pin" and len(fields) == 5 and fields[2] in ("input", "output"):
                slacks[fields[1]] = (fields[2], *(None if value == "none" else float(value) for value in fields[3:]))
            else:
                raise ValueError
        except ValueError:
            raise Fault(f"{name} results line {number}: unreadable: {line.strip()[:80]}") from None
    if ports is None or not slacks:
        raise Fault(f"{name} results: missing section {'ports' if ports is None else 'pin'}")
    return slacks


def signoff_report(path):
    """Each port's worst slack in the sign-off report (ps), and the reference register of each clock. Every
    output port is an endpoint there, while an input port shows only where it starts its endpoint's worst path."""
    found, references = {}, {}
    rows = 0
    for number, line in enumerate(open(need(path, "sign-off timing report")), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "reference" and len(fields) == 4:
            references[fields[1]] = fields[2]
            continue
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            raise Fault(f"{path} line {number}: unreadable: {line.strip()[:80]}")
        try:
            slack = 1e3 * float(fields[4])
        except ValueError:
            raise Fault(f"{path} line {number}: unreadable slack: {fields[4]}") from None
        rows += 1
        check = "setup" if fields[1] == "max" else "hold"
        pins = []
        if fields[2].startswith("output"):
            pins.append(fields[5])
        if fields[6] and "/" not in fields[6]:
            pins.append(fields[6])
        for pin in pins:
            found[pin, check] = min(slack, found.get((pin, check), slack))
    if not rows:
        raise Fault(f"{path}: missing section slack")
    if not references:
        raise Fault(f"{path}: missing section reference")
    return found, references


def liberty_arcs(path, cell):
    """The pins of a Liberty cell with a timing arc, in a timing group of their own or as its related pin, and the
    related pins of each pin's setup and recovery arcs."""
    opening = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
    related = re.compile(r'^\s*related_pin\s*:\s*"([^"]*)"')
    kind = re.compile(r'^\s*timing_type\s*:\s*"?(\w+)"?\s*;')
    stack, timed, pins, checks, found = [], set(), set(), {}, False
    group = None
    for number, line in enumerate(open(need(path, f"{cell} Liberty")), 1):
        opened = opening.match(line)
        if opened:
            stack.append(opened.groups())
        if len(stack) > 1 and stack[1] == ("cell", cell):
            found = True
            names = [name for kind_, name in stack[2:] if kind_ in ("pin", "bus")]
            if opened and opened.group(1) in ("pin", "bus"):
                pins.add(opened.group(2))
            if opened and opened.group(1) == "timing":
                if not names:
                    raise Fault(f"{path} line {number}: timing group outside a pin")
                timed.add(names[-1])
                group = {"pin": names[-1], "depth": len(stack), "related": [], "type": ""}
            if group is not None:
                if related.match(line):
                    group["related"] += related.match(line).group(1).split()
                if kind.match(line):
                    group["type"] = kind.match(line).group(1)
        for _ in range(line.count("{") - (1 if opened else 0)):
            stack.append(("", ""))
        for _ in range(line.count("}")):
            if not stack:
                raise Fault(f"{path} line {number}: unbalanced braces")
            stack.pop()
        if group is not None and len(stack) < group["depth"]:
            timed.update(group["related"])
            if group["type"].startswith(("setup", "recovery")):
                checks.setdefault(group["pin"], set()).update(group["related"])
            group = None
    if stack:
        raise Fault(f"{path}: unbalanced braces at the end")
    if not found or not pins:
        raise Fault(f"{path}: no pins of cell {cell}")
    return {pin for pin in pins if pin in timed or re.sub(r"\[\d+\]$", "", pin) in timed}, checks


def bounded_ports(source):
    """The ports that the SDC bounds with a set_max_delay -ignore_clock_latency from the port, also inside a
    foreach loop over port names."""
    loops, ports = [], set()
    for number, line in joined(source):
        loop = re.match(r"^\s*foreach\s+(\w+)\s+\{([^}]*)\}\s+\{\s*$", line)
        if loop:
            loops.append((loop.group(1), loop.group(2).split()))
            continue
        if re.match(r"^\s*\}\s*$", line) and loops:
            loops.pop()
            continue
        if not re.match(r"^\s*set_max_delay\s", line) or "-ignore_clock_latency" not in line or \
                "[get_ports" not in line:
            continue
        start = re.search(r"-from\s+\[get_ports\s+(\$\w+|\{[^}]*\}|[^\s\]]+)\]", line)
        if not start:
            raise Fault(f"{source} line {number}: unreadable port bound: {line.strip()[:80]}")
        names = start.group(1)
        if names.startswith("$"):
            values = [values for variable, values in loops if variable == names[1:]]
            if not values:
                raise Fault(f"{source} line {number}: {names} is no loop's port")
            ports.update(values[-1])
        else:
            ports.update(names.strip("{}").split())
    return ports


def gate_clocks(path):
    """The generated clocks that sign-off defined on the outputs of C0's clock gates (u_gate_*), as SDC lines in
    sign-off's order, so that a clock mastered by another gate's clock follows it."""
    lines = []
    for number, line in enumerate(open(need(path, "sign-off timing report")), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[:2] != ["sdc", "create_generated_clock"]:
            continue
        words = fields[2:]
        pins = [word.split(":", 1)[1] for index, word in enumerate(words)
                if word.startswith("pins:") and words[index - 1] != "-source"]
        if not pins or not all(fnmatch.fnmatchcase(pin, "*u_gate_*/u_icg/*") for pin in pins):
            continue
        try:
            name = words[words.index("-name") + 1]
            source = words[words.index("-source") + 1].split(":", 1)[1]
            master = words[words.index("-master_clock") + 1].split(":", 1)[1]
        except (ValueError, IndexError):
            raise Fault(f"{path} line {number}: unreadable gate clock: {line.strip()[:80]}") from None
        if "-combinational" not in words or words[words.index("-divide_by") + 1] != "1":
            raise Fault(f"{path} line {number}: gate clock {name} is not a combinational copy of its master")
        lines.append(f"create_generated_clock -name {{{name}}} -source [get_pins {{{source}}}] "
                     f"-master_clock [get_clocks {{{master}}}] -divide_by 1 -combinational "
                     f"[get_pins {{{' '.join(pins)}}}]")
    return lines


def routed_sdc(source, references, gates, out):
    """The hand-off SDC with the reference register that sign-off chose for each clock at this corner. The section
    that finds C0's gates by query gives way to sign-off's own gate clocks: the query reads the clocks at each gate,
    which updates the timing with the parasitics already read, and the set_load that follows then leaves every
    output port's net without its wire (12 fF and no wire delay, up to 30 ps short of sign-off on the slice)."""
    lines, changed, in_gates = [], 0, False
    for number, line in joined(source):
        if re.match(r"^# CLOCK GATES\s*$", line):
            if not gates:
                raise Fault(f"{source} line {number}: sign-off defined no clock on a u_gate_* clock gate")
            in_gates = True
            lines.append(line)
            lines += gates
            continue
        if in_gates:
            if not re.match(r"^set_clock_uncertainty\s", line):
                continue
            in_gates = False
        reference = re.match(r"^(set\s+\w+\s+\[list\s+-clock\s+(\w+)\s+-reference_pin\s+\[get_pins\s+\{)[^}]+(\}\]\]\s*)$",
                             line)
        if reference:
            if reference.group(2) not in references:
                raise Fault(f"{source} line {number}: sign-off names no reference register for {reference.group(2)}")
            line = reference.group(1) + references[reference.group(2)] + reference.group(3)
            changed += 1
        elif "reference_pin" in line:
            raise Fault(f"{source} line {number}: unreadable reference: {line.strip()[:80]}")
        lines.append(line)
    if not changed:
        raise Fault(f"{source}: no budget reference")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return out


def concatenated(sources, out):
    with open(out, "w") as handle:
        for source in sources:
            handle.write(open(source).read().rstrip("\n") + "\n")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "liberty_ports.tcl"))
    parser.add_argument("--platform", required=True)
    parser.add_argument("--slice-results", required=True)
    parser.add_argument("--tile-results", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--signoff-runs", required=True)
    parser.add_argument("--slice-run", default="dpd_slice", help="the slice's sign-off run in that folder")
    parser.add_argument("--tile-run", default="dpd_tile", help="the tile's sign-off run in that folder")
    parser.add_argument("--scan-en-sdc", default="constraints/{level}.scan_en.sdc")
    parser.add_argument("--shift-gates", default="constraints/dpd_tile.shift_gates.sdc")
    parser.add_argument("--slice-shift-gates", help="read after the shift constraints in the routed slice's shift "
                                                    "and scan_en sessions")
    parser.add_argument("--reasons", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                          "release_reasons.toml"))
    parser.add_argument("--slice-spef", help="the slice's parasitics, default those of its routed results")
    parser.add_argument("--tile-spef", help="the tile's parasitics, default those of its routed results")
    parser.add_argument("--pessimistic-only", action="store_true",
                        help="refuse reasons for optimistic differences, so that every one over the limit fails")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--kinds", nargs="+", default=list(KINDS))
    parser.add_argument("--build", default="build/release")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
    parser.add_argument("--timeout", type=int, default=900, help="s for each session")
    parser.add_argument("--limit-ps", type=float, default=5.0, help="difference that needs a reason")
    args = parser.parse_args()

    started = time.time()
    args.build = os.path.abspath(args.build)
    folder = os.path.join(args.build, "liberty_ports")
    os.makedirs(folder, exist_ok=True)
    for name in ("liberty_ports.rst", "liberty_ports.txt", "liberty_ports/pins.tsv"):
        if os.path.exists(os.path.join(args.build, name)):
            os.remove(os.path.join(args.build, name))

    def fail(message):
        line = f"liberty ports: FAIL: {message}"
        with open(os.path.join(args.build, "liberty_ports.txt"), "w") as handle:
            handle.write(line + "\n")
        print(line)
        return 1

    # INPUTS
    jobs, reports, arcs, checks, parsed = {}, {}, {}, {}, {}
    try:
        for corner in CORNERS:
            if corner not in args.corners:
                raise Fault(f"corner {corner} missing from the run")
        for corner in args.corners:
            if corner not in VIEWS:
                raise Fault(f"unknown corner {corner}")
        for kind in args.kinds:
            if kind not in KINDS:
                raise Fault(f"unknown kind {kind}")
        reasons = read_signed_reasons(need(args.reasons, "reasons"), "liberty", REASON_KEYS)
        if args.pessimistic_only:
            optimistic = [entry["name"] for entry in reasons if entry["sign"] != "pessimistic"]
            if optimistic:
                raise Fault(f"{args.reasons}: reason {optimistic[0]!r} covers optimistic differences, which may "
                            f"not exceed {args.limit_ps:g} ps")
        results = {"dpd_slice": args.slice_results, "dpd_tile": args.tile_results}
        spefs = {"dpd_slice": args.slice_spef, "dpd_tile": args.tile_spef}
        runs = {"dpd_slice": args.slice_run, "dpd_tile": args.tile_run}
        for level in args.levels:
            handoff = os.path.join(args.handoff, level)
            top = wrapper(level, need(os.path.join(handoff, f"{level}.v"), f"{level} hand-off netlist"),
                          os.path.join(folder, f"{level}_ports.v"))
            netlist = need(os.path.join(results[level], "6_final.v"), f"{level} netlist")
            spef = need(spefs[level] or os.path.join(results[level], "6_final.spef"), f"{level} parasitics")
            sdc = {mode: need(os.path.join(handoff, f"{level}.{mode}.sdc"), f"{level} {mode} SDC") for mode in MODES}
            if "scan_en" in args.kinds:
                sdc["scan_en"] = need(args.scan_en_sdc.format(level=level), f"{level} scan_en SDC")
            if level == "dpd_tile":
                gates = [need(args.shift_gates, "tile shift clock-gate SDC")]
            else:
                gates = [need(args.slice_shift_gates, "slice shift clock-gate SDC")] if args.slice_shift_gates else []
            needed = sorted({"func" if kind == "func" else "shift" for kind in args.kinds})
            for corner in args.corners:
                cells = libraries(args.platform, corner)
                views, slice_views = {}, {}
                for mode in needed:
                    name = f"{level}_{VIEWS[corner]}.lib" if mode == "func" else f"{level}_shift_{VIEWS[corner]}.lib"
                    views[mode] = need(os.path.join(handoff, name),
                                       f"{level} {corner} {'' if mode == 'func' else 'shift '}Liberty")
                    arcs[level, mode, corner], checks[level, mode, corner] = liberty_arcs(views[mode], level)
                if level == "dpd_tile":
                    for mode in sorted({"shift" if kind == "scan_en" else "func" for kind in args.kinds}):
                        name = f"dpd_slice_{VIEWS[corner]}.lib" if mode == "func" else \
                            f"dpd_slice_shift_{VIEWS[corner]}.lib"
                        slice_views[mode] = need(os.path.join(args.handoff, "dpd_slice", name),
                                                 f"dpd_slice {corner} {'' if mode == 'func' else 'shift '}Liberty")
                for kind in args.kinds:
                    key = (level, kind, corner)
                    mode = "func" if kind == "func" else "shift"
                    work = os.path.join(folder, f"{level}_{kind}_{corner}")
                    os.makedirs(work, exist_ok=True)
                    path = os.path.join(args.signoff_runs, runs[level], "timing", mode, corner, "sta.tsv")
                    if path not in parsed:
                        parsed[path] = signoff_report(path)
                    report, references = parsed[path]
                    reports[key] = report if kind != "scan_en" else None
                    sources = [sdc[mode]] + ([sdc["scan_en"]] if kind == "scan_en" else [])
                    source = concatenated(sources, os.path.join(work, "handoff.sdc"))
                    # The view turns a reset pin's bound into setup arcs against the pin's own clocks, which the chip
                    # checks with those clocks' periods, so the wrapper does the same.
                    resets = [f"{pin} {clock}" for pin in sorted(bounded_ports(source)) if matches(pin, RESET_PINS)
                              for clock in sorted(checks[level, mode, corner].get(pin, ()))]
                    jobs[key + ("model",)] = {
                        "PORTS_NETLISTS": top, "PORTS_TOP": f"{level}_ports",
                        "PORTS_SDC": model_sdc(source, corner, os.path.join(work, "model.sdc")),
                        "PORTS_LIBS": " ".join(cells + [views[mode]]), "PORTS_RESET_CLOCKS": " ".join(resets)}
                    # The tile's slices are timed with the functional view in both modes, as sign-off times them.
                    # With scan_en free, only the shift view has the slices' scan_en arcs.
                    inside = [slice_views["shift" if kind == "scan_en" else "func"]] if slice_views else []
                    # The slice's gates take scan_en as their test enable, which the scan_en sessions leave free,
                    # so there the clock passes the gates as it is and scan_en keeps its checks at their enables.
                    held = gates if kind == "shift" or (kind == "scan_en" and level == "dpd_tile") else []
                    routed = [routed_sdc(source, references, gate_clocks(path), os.path.join(work, "routed.sdc"))]
                    jobs[key + ("routed",)] = {
                        "PORTS_NETLISTS": netlist, "PORTS_TOP": level, "PORTS_SPEF": spef,
                        "PORTS_SDC": " ".join(routed + held),
                        "PORTS_LIBS": " ".join(cells + inside)}
    except (Fault, ValueError, OSError) as error:
        return fail(error)

    # SESSIONS
    # The routed tile's sessions are the longest, so they start first.
    found, seconds, faults = {}, {}, []
    order = sorted(jobs, key=lambda key: (key[3] != "routed", key[0] != "dpd_tile"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {key: pool.submit(session, args, " ".join(key), jobs[key], os.path.join(folder, "_".join(key)))
                   for key in order}
        for key, future in futures.items():
            try:
                found[key], seconds[key] = future.result()
            except Fault as error:
                faults.append(str(error))
    if faults:
        return fail("; ".join(faults[:3]))

    # PIN TABLE
    rows = []
    try:
        for level in args.levels:
            for kind in args.kinds:
                for corner in args.corners:
                    key = (level, kind, corner)
                    model, routed = found[key + ("model",)], found[key + ("routed",)]
                    if set(model) != set(routed):
                        odd = sorted(set(model) ^ set(routed))
                        raise Fault(f"{' '.join(key)}: the Liberty and the routed level differ in their ports: "
                                    f"{', '.join(odd[:3])}")
                    for pin in sorted(model):
                        direction = model[pin][0]
                        if routed[pin][0] != direction:
                            raise Fault(f"{' '.join(key)} {pin}: an {direction} in the Liberty only")
                        for index, check in enumerate(CHECKS, 1):
                            liberty, timed = model[pin][index], routed[pin][index]
                            if reports[key] is None:
                                report = NO_REPORT
                            else:
                                report = reports[key].get((pin, check), ABSENT)
                            rows.append({
                                "level": level, "kind": kind, "corner": corner, "pin": pin, "direction": direction,
                                "check": check, "liberty": UNTIMED if liberty is None else liberty,
                                "routed": UNTIMED if timed is None else timed, "signoff": report,
                                "arcs": "yes" if pin in arcs[level, "func" if kind == "func" else "shift", corner]
                                else "no"})
                    unknown = sorted({pin for pin, _ in reports[key] or {} if pin not in model})
                    if unknown:
                        raise Fault(f"{' '.join(key)}: the sign-off report names ports that the sessions lack: "
                                    f"{', '.join(unknown[:3])}")
        table = os.path.join(folder, "pins.tsv")
        write_table(rows, table, "Written by scripts/liberty_ports.py: each port's slack in the Liberty, the routed "
                                 "level and the sign-off report (ps).")
        read_table(table)
    except (Fault, ValueError, OSError) as error:
        return fail(error)

    # RECORD
    preamble = [
        "Each level's hand-off Liberty is timed in a top of its own ports with the hand-off SDC, the functional "
        "views in func mode and the shift views in shift mode. Each budget counts from its reference register, "
        "whose mean arrival at the corner (from the SDC's comments) is added to every input budget and taken from "
        "every output budget. The routed level is timed with its SPEF, its clock tree and the hand-off SDC with "
        "sign-off's reference registers, the tile with its slices as their hand-off Liberty. Each session reads "
        "the setup and hold slack of every port pin from one timing update.",
        "",
        "A difference is optimistic where the Liberty's slack is larger than the routed level's or sign-off's, "
        "and pessimistic where it is smaller. Every difference over "
        f"{args.limit_ps:g} ps has a written reason of its sign and within its bound. A reset pin may differ only "
        f"on the pessimistic side, by any amount with a reason, and an optimistic reset difference over "
        f"{RESET_TOLERANCE_PS:g} ps fails whatever the reasons say. A pin fails where one side times it and the "
        "other does not, and where its view has no arc: every scan and reset pin and scan_en in the shift views, "
        "and every pin in the functional views that the routed level times.",
        "",
        "Every output port is an endpoint in the sign-off report, but an input port shows only where it starts "
        "its endpoint's worst path, so for inputs that figure bounds the slack from above and only differences "
        "above it are judged. The scan_en rows come from sessions with scan_en free (the shift SDC and the "
        "level's scan_en SDC) and compare the Liberty against the routed level only, because sign-off holds "
        "scan_en constant in both modes and has no figure for it.",
    ]
    ran = f"{len(jobs)} sessions, {time.time() - started:.0f} s"
    try:
        return judge_table(rows, args.reasons, args.build, args.limit_ps, preamble, ran)
    except (ValueError, OSError) as error:
        return fail(error)


if __name__ == "__main__":
    sys.exit(main())
