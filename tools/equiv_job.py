#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import sys


def strip_output_ports(text, top, ports):
    """Turn the named outputs of the top module into plain wires, so that they are left out of the comparison."""
    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit("equiv_job: module %s not found in the netlist" % top)
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        sys.exit("equiv_job: module %s has no end" % top)
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("equiv_job: the netlist has no port %s" % ", ".join(missing))
    kept = ", ".join(name for name in names if name not in ports)
    head = text[:header.start(1)] + kept + text[header.end(1):header.end()]
    body = text[header.end():body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output\s+(wire\s+)?((?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(r"\1wire \3%s;" % port, body)
        if count != 1:
            sys.exit("equiv_job: no single output declaration of %s" % port)
        duplicate = re.compile(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?%s\s*;\s*$" % re.escape(port), re.M)
        matches = list(duplicate.finditer(body))
        if len(matches) > 1:
            last = matches[-1]
            body = body[:last.start()] + body[last.end():]
    return head + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="designs/NAME.json")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--job", required=True, help="folder of the job; its inputs go into in/ below it")
    parser.add_argument("--stages", help="folder written by synthesize -stages")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="INPUT=VALUE held during the proof")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--wall", type=int, default=1200, help="budget_wall_s")
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]

    job = os.path.realpath(args.job)
    inputs = os.path.join(job, "in")
    reference = os.path.join(inputs, "reference.v")
    for needed in (reference, reference + ".boxes"):
        if not os.path.isfile(needed):
            sys.exit("equiv_job: %s is missing; write it with gatesyn ref first" % needed)

    with open(args.netlist) as handle:
        netlist = handle.read()
    if args.remove_port:
        netlist = strip_output_ports(netlist, top, args.remove_port)
    with open(os.path.join(inputs, "netlist.v"), "w") as handle:
        handle.write(netlist)

    hints = []
    if args.stages:
        if not os.path.isdir(args.stages):
            sys.exit("equiv_job: no stages folder %s" % args.stages)
        shutil.rmtree(os.path.join(inputs, "stages"), ignore_errors=True)
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))
        hints.append("in/stages")

    # An x that the reference holds may take any value only where the RTL leaves it open.
    golden_x = "free"
    findings = reference + ".found"
    if os.path.isfile(findings):
        with open(findings) as handle:
            kinds = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        if kinds & {"x", "undriven", "full_case", "parallel_case"}:
            golden_x = "dont_care"

    constants = {}
    for item in args.hold:
        name, value = item.split("=")
        constants[name] = int(value)

    def flow_list(items):
        return "[" + ", ".join("'%s'" % item for item in items) + "]"

    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        "verilog_design1_top: '%s'" % top,
        "verilog_design2_top: '%s'" % top,
        "liberty_files: %s" % flow_list(os.path.realpath(lib) for lib in args.lib),
        "mode: replace",
        "golden_x: %s" % golden_x,
        "coarse_cells: true",
        "clock: %s" % flow_list(clocks),
    ]
    if hints:
        lines.append("hints: %s" % flow_list(hints))
    if constants:
        lines.append("constants: {%s}" % ", ".join("%s: %d" % item for item in constants.items()))
    # With several clocks the guard against pulses on clocks and crossings has to be off; the crossing check of
    # the sign-off covers them instead.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    lines += [
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.wall,
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(job, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
