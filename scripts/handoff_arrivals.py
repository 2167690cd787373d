#!/usr/bin/env python3
"""Writes into a level's hand-off SDC the clock arrivals at the reference registers that its port budgets count
from, early and late at each corner, as sign-off's port timing sees them."""

import argparse
import os
import re
import subprocess
import sys

from flat import CORNERS, Fault, libraries
from liberty_ports import VIEWS, gate_clocks, routed_sdc, signoff_report

MODES = ("func", "shift")
MEAN = re.compile(r"^#\s*(\w+) mean arrival \(ps\):")


def arrivals(args, mode, corner, work):
    """Each clock's reference pin and its early and late arrival (ps) at this corner."""
    report = os.path.join(args.signoff, mode, corner, "sta.tsv")
    _, references = signoff_report(report)
    source = os.path.join(args.sdc_dir, f"{args.level}.{mode}.sdc")
    sdc = routed_sdc(source, references, gate_clocks(report), os.path.join(work, "routed.sdc"))
    if mode == "shift" and args.shift_gates:
        with open(sdc, "a") as handle:
            handle.write(open(args.shift_gates).read())
    slices = [os.path.join(args.slice_views, f"dpd_slice_{VIEWS[corner]}.lib")] if args.slice_views else []
    out = os.path.join(work, "arrivals.tsv")
    if os.path.exists(out):
        os.remove(out)
    env = dict(os.environ)
    env.update({
        "ARRIVAL_LIBS": " ".join(libraries(args.platform, corner) + slices), "ARRIVAL_NETLIST": args.netlist,
        "ARRIVAL_TOP": args.level, "ARRIVAL_SPEF": args.spef, "ARRIVAL_SDC": sdc, "ARRIVAL_OUT": out,
        "ARRIVAL_REFERENCES": " ".join(f"{clock} {{{pin}}}" for clock, pin in sorted(references.items()))})
    log = os.path.join(work, "session.log")
    with open(log, "w") as handle:
        code = subprocess.run([args.timer, "-no_init", "-threads", str(args.threads), "-exit", args.script], env=env,
                              stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    if code != 0 or not os.path.exists(out):
        failed = [line.strip() for line in open(log, errors="replace") if line.startswith("arrivals failed")]
        raise Fault(f"{mode} {corner} session ended with {code}: {'; '.join(failed) or 'no results'}, see {log}")
    found = {}
    for line in open(out):
        clock, pin, early, late = line.rstrip("\n").split("\t")
        found[clock] = (pin, float(early), float(late))
    missing = sorted(set(references) - set(found))
    if missing:
        raise Fault(f"{mode} {corner}: no arrival for {', '.join(missing)}")
    return found


def annotated(source, found, out):
    """The SDC with each clock's reference arrivals after its mean arrival."""
    lines, written = [], set()
    for line in open(source).read().splitlines():
        if re.match(r"^#\s*\w+ reference arrival \(ps\):", line) or line.startswith("# Early and late clock arrival"):
            continue
        lines.append(line)
        mean = MEAN.match(line)
        if mean:
            clock = mean.group(1)
            if any(clock not in found[corner] for corner in CORNERS):
                raise Fault(f"{source}: sign-off gives no reference register for {clock}")
            if not written:
                lines.append("# Early and late clock arrival (ps) at the register that sign-off counts each budget "
                             "from at each corner.")
            figures = ", ".join(f"{VIEWS[corner]} {found[corner][clock][1]:.1f} {found[corner][clock][2]:.1f}"
                                for corner in CORNERS)
            lines.append(f"# {clock} reference arrival (ps): {figures}")
            written.add(clock)
    if not written:
        raise Fault(f"{source}: no mean arrival to annotate")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return sorted(written)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off timing folder")
    parser.add_argument("--sdc-dir", required=True, help="the SDCs that the hand-off wrote")
    parser.add_argument("--out", required=True, help="the level's hand-off folder")
    parser.add_argument("--slice-views", help="folder of the slice's functional views, for the tile")
    parser.add_argument("--shift-gates", help="SDC read after the shift constraints")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "handoff_arrivals.tcl"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    try:
        for path in (args.netlist, args.spef):
            if not os.path.isfile(path):
                raise Fault(f"missing input {path}")
        for mode in MODES:
            found = {}
            for corner in CORNERS:
                work = os.path.join(args.work, f"{args.level}_{mode}_{corner}")
                os.makedirs(work, exist_ok=True)
                found[corner] = arrivals(args, mode, corner, work)
            source = os.path.join(args.sdc_dir, f"{args.level}.{mode}.sdc")
            clocks = annotated(source, found, os.path.join(args.out, f"{args.level}.{mode}.sdc"))
            for clock in clocks:
                print(f"arrivals: {args.level} {mode} {clock}: " + ", ".join(
                    f"{corner} {found[corner][clock][1]:.1f} / {found[corner][clock][2]:.1f} ps"
                    for corner in CORNERS))
    except (Fault, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"arrivals: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
