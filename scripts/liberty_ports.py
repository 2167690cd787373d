#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

from flat import CORNERS, Fault, libraries
from release_tables import list_table, read_reasons, reason_for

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
    the same derate."""
    view = VIEWS[corner]
    means, references, lines, derates = {}, {}, [], {}
    for number, line in joined(source):
        where = f"{source} line {number}"
        derate = re.match(r"^set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([\d.]+)\s*$", line)
        if derate:
            derates[derate.group(1), derate.group(2)] = float(derate.group(3))
        generated = re.match(r"^(\s*)create_generated_clock\s.*-name\s+(\S+)\s.*-source\s+\[get_ports\s+(\w+)\]", line)
        if generated:
            # A clock defined inside the block becomes a virtual clock, so that the lines naming it still apply.
            indent, name, master = generated.groups()
            lines.append(f"{indent}create_clock -name {name} -period [get_property [get_clocks {master}] period]")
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
            references[name] = means[clock]
            lines.append(f"set {name} [list -clock {clock}]")
            continue
        delay = re.match(r"^(set_(input|output)_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(-?[\d.]+)\s+(.+)$", line)
        if delay:
            command, side, name, bound, value, objects = delay.groups()
            if name not in references:
                raise Fault(f"{where}: ${name} names no reference register")
            timing = "late" if bound == "-max" else "early"
            if derates.get((timing, "cell")) != derates.get((timing, "net")) or (timing, "cell") not in derates:
                raise Fault(f"{where}: no single {timing} derate of the clock tree before this budget")
            latency = references[name] * derates[timing, "cell"]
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
    slacks, ports = {}, None
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "ports" and len(fields) == 2:
                ports = int(fields[1])
            elif fields[0] == "clock_ports" and len(fields) == 2:
                continue
            elif fields[0] == "slack" and len(fields) == 8:
                group, direction, check, slack = fields[1:5]
                slacks[(group, direction, check)] = (None if slack == "none" else float(slack), fields[5], fields[6])
            else:
                raise ValueError
        except ValueError:
            raise Fault(f"{name} results line {number}: unreadable: {line.strip()[:80]}") from None
    if ports is None or not slacks:
        raise Fault(f"{name} results: missing section {'ports' if ports is None else 'slack'}")
    return slacks


def signoff_report(path):
    """The worst slack that the sign-off report gives each port group (ps): every output port is an endpoint there,
    while an input port shows only where it starts its endpoint's worst path."""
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
        if fields[2].startswith("output"):
            key = (re.sub(r"\[\d+\]$", "", fields[5]), "output", check)
        elif "/" not in fields[6] and fields[6]:
            key = (re.sub(r"\[\d+\]$", "", fields[6]), "input", check)
        else:
            continue
        found[key] = min(slack, found.get(key, slack))
    if not rows:
        raise Fault(f"{path}: missing section slack")
    if not references:
        raise Fault(f"{path}: missing section reference")
    return found, references


def routed_sdc(source, references, out):
    """The hand-off SDC with the reference register that sign-off chose for each clock at this corner."""
    lines, changed = [], 0
    for number, line in joined(source):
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


def cell(value, digits=1):
    return "--" if value is None else f"{value:.{digits}f}"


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
    parser.add_argument("--tile-run", default="dpd_tile", help="the tile's sign-off run in that folder")
    parser.add_argument("--reasons", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                          "release_reasons.toml"))
    parser.add_argument("--levels", nargs="+", default=list(LEVELS))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--build", default="build/release")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
    parser.add_argument("--timeout", type=int, default=900, help="s for each session")
    parser.add_argument("--limit-ps", type=float, default=5.0, help="difference that needs a reason")
    args = parser.parse_args()

    started = time.time()
    args.build = os.path.abspath(args.build)
    folder = os.path.join(args.build, "liberty_ports")
    os.makedirs(folder, exist_ok=True)
    for name in ("liberty_ports.rst", "liberty_ports.txt"):
        if os.path.exists(os.path.join(args.build, name)):
            os.remove(os.path.join(args.build, name))

    def fail(message):
        line = f"liberty ports: FAIL: {message}"
        with open(os.path.join(args.build, "liberty_ports.txt"), "w") as handle:
            handle.write(line + "\n")
        print(line)
        return 1

    # INPUTS
    jobs, reports = {}, {}
    try:
        for corner in CORNERS:
            if corner not in args.corners:
                raise Fault(f"corner {corner} missing from the run")
        for corner in args.corners:
            if corner not in VIEWS:
                raise Fault(f"unknown corner {corner}")
        reasons = read_reasons(need(args.reasons, "reasons"), "liberty")
        results = {"dpd_slice": args.slice_results, "dpd_tile": args.tile_results}
        runs = {"dpd_slice": "dpd_slice", "dpd_tile": args.tile_run}
        for level in args.levels:
            handoff = os.path.join(args.handoff, level)
            top = wrapper(level, need(os.path.join(handoff, f"{level}.v"), f"{level} hand-off netlist"),
                          os.path.join(folder, f"{level}_ports.v"))
            netlist = need(os.path.join(results[level], "6_final.v"), f"{level} netlist")
            spef = need(os.path.join(results[level], "6_final.spef"), f"{level} parasitics")
            for corner in args.corners:
                cells = libraries(args.platform, corner)
                view = need(os.path.join(handoff, f"{level}_{VIEWS[corner]}.lib"), f"{level} {corner} Liberty")
                inside = [need(os.path.join(args.handoff, "dpd_slice", f"dpd_slice_{VIEWS[corner]}.lib"),
                               f"dpd_slice {corner} Liberty")] if level == "dpd_tile" else []
                for mode in args.modes:
                    key = (level, mode, corner)
                    work = os.path.join(folder, f"{level}_{mode}_{corner}")
                    os.makedirs(work, exist_ok=True)
                    sdc = model_sdc(need(os.path.join(handoff, f"{level}.{mode}.sdc"), f"{level} {mode} SDC"),
                                    corner, os.path.join(work, "model.sdc"))
                    jobs[key + ("model",)] = {
                        "PORTS_NETLISTS": top, "PORTS_TOP": f"{level}_ports", "PORTS_SDC": sdc,
                        "PORTS_LIBS": " ".join(cells + [view])}
                    reports[key], references = signoff_report(
                        os.path.join(args.signoff_runs, runs[level], "timing", mode, corner, "sta.tsv"))
                    jobs[key + ("routed",)] = {
                        "PORTS_NETLISTS": netlist, "PORTS_TOP": level, "PORTS_SPEF": spef,
                        "PORTS_SDC": routed_sdc(need(os.path.join(handoff, f"{level}.{mode}.sdc"), f"{level} {mode} SDC"),
                                                references, os.path.join(work, "routed.sdc")),
                        "PORTS_LIBS": " ".join(cells + inside)}
    except (Fault, ValueError, OSError) as error:
        return fail(error)

    # SESSIONS
    found, seconds, faults = {}, {}, []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {key: pool.submit(session, args, " ".join(key), settings, os.path.join(folder, "_".join(key)))
                   for key, settings in jobs.items()}
        for key, future in futures.items():
            try:
                found[key], seconds[key] = future.result()
            except Fault as error:
                faults.append(str(error))
    if faults:
        return fail("; ".join(faults[:3]))

    # COMPARISON
    tables, unexplained, largest = [], [], None
    for level in args.levels:
        for mode in args.modes:
            rows = []
            model_keys = found[(level, mode, args.corners[0], "model")]
            routed_keys = found[(level, mode, args.corners[0], "routed")]
            if set(model_keys) != set(routed_keys):
                missing = sorted(set(model_keys) ^ set(routed_keys))
                return fail(f"{level} {mode}: the Liberty and the routed level differ in their ports: {missing[:3]}")
            for group, direction, check in sorted(model_keys, key=lambda key: (key[1], key[0], key[2])):
                if check != "setup":
                    continue
                for corner in args.corners:
                    row = [f"``{group}``", {"input": "in", "output": "out"}[direction], corner]
                    notes = []
                    for check in ("setup", "hold"):
                        key = (group, direction, check)
                        model = found[(level, mode, corner, "model")][key][0]
                        routed = found[(level, mode, corner, "routed")][key][0]
                        report = reports[(level, mode, corner)].get(key)
                        difference = None if model is None or routed is None else model - routed
                        row += [cell(model), cell(routed), cell(difference, 1)]
                        if (model is None) != (routed is None):
                            notes.append(f"{check}: timed on one side only")
                            unexplained.append(f"{level} {mode} {corner} {group} {check} timed on one side only")
                        elif difference is not None and abs(difference) > args.limit_ps:
                            entry = reason_for(reasons, difference, level=level, mode=mode, corner=corner,
                                               group=group, direction=direction, check=check)
                            if entry is None:
                                unexplained.append(f"{level} {mode} {corner} {group} {check} {difference:+.1f} ps")
                                notes.append(f"{check}: NO REASON")
                            else:
                                notes.append(f"{check}: {' '.join(entry['reason'].split())}")
                            if largest is None or abs(difference) > abs(largest[0]):
                                largest = (difference, level, mode, corner, group, check,
                                           entry["reason"] if entry else "no reason")
                        # The routed session must agree with sign-off where its report has the port.
                        if report is not None and routed is not None:
                            gap = routed - report
                            if gap > args.limit_ps or (direction == "output" and abs(gap) > args.limit_ps):
                                entry = reason_for(reasons, gap, level=level, mode=mode, corner=corner,
                                                   group=group, direction=direction, check="report")
                                if entry is None:
                                    unexplained.append(f"{level} {mode} {corner} {group} {check} off the sign-off "
                                                       f"report by {gap:+.1f} ps")
                        row.append(cell(report))
                    row.append("; ".join(notes))
                    rows.append(row)
            tables.append(list_table(
                f"{level}, {mode} mode: worst slack at each port group (ps)",
                ["Ports", "Dir.", "Corner", "Setup, Liberty", "Setup, routed", "Difference", "Setup, sign-off report",
                 "Hold, Liberty", "Hold, routed", "Difference", "Hold, sign-off report", "Reason"],
                rows, [12, 5, 5, 7, 7, 7, 7, 7, 7, 7, 7, 22]))

    elapsed = time.time() - started
    text = ["Hand-off Liberty against the routed levels at their ports", "=" * 57, "",
            "Each level's hand-off Liberty is timed in a top of its own ports with the hand-off SDC. Each budget "
            "counts from its reference register, whose mean arrival at the corner (from the SDC's comments) is "
            "added to every input budget and taken from every output budget. The routed level is timed with its "
            "SPEF, its clock tree and the project's SDC, as sign-off times it (the tile with its slices as their "
            "hand-off Liberty). The sign-off report column gives the report's own figure where it has one: every "
            "output port is an endpoint there, but an input port shows only where it starts the worst path of its "
            "endpoint, so its figure bounds the group's slack from above. A difference over "
            f"{args.limit_ps:g} ps has a written reason.", ""] + tables
    with open(os.path.join(args.build, "liberty_ports.rst"), "w") as handle:
        handle.write("\n".join(text))
    if unexplained:
        return fail(f"{len(unexplained)} differences without a reason, first {', '.join(unexplained[:3])}")
    worst = "no difference over the limit" if largest is None else \
        f"largest difference {largest[0]:+.1f} ps ({' '.join(largest[1:6])})"
    line = f"liberty ports: PASS: {len(jobs)} sessions, {worst} ({elapsed:.0f} s)"
    with open(os.path.join(args.build, "liberty_ports.txt"), "w") as handle:
        handle.write(line + "\n")
    print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
