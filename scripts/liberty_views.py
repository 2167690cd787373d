#!/usr/bin/env python3
"""Writes a hand-off Liberty view from the one that the router wrote for the level and mode."""

import argparse
import os
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}]', re.S)
HEADER = re.compile(r'^(\w+)\s*\(\s*"?([^")]*?)"?\s*\)$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', re.M)
TEMPLATE_USE = re.compile(r'\((template_\d+)\)')
SHARED_ATTRIBUTES = ("time_unit", "capacitive_load_unit", "nom_voltage", "nom_temperature",
                     "input_threshold_pct_rise", "output_threshold_pct_rise", "slew_lower_threshold_pct_rise",
                     "slew_upper_threshold_pct_rise")
CHECKS = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")
HOLDS = ("hold_rising", "hold_falling", "removal_rising", "removal_falling")
LAUNCHES = ("rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall")


class Fault(Exception):
    pass


class Group:
    def __init__(self, kind, name, start, body):
        self.kind, self.name, self.start, self.body, self.end = kind, name, start, body, None
        self.children = []

    def own_text(self, text):
        """The group's body less its child groups."""
        parts, position = [], self.body + 1
        for child in self.children:
            parts.append(text[position:child.start])
            position = child.end
        parts.append(text[position:self.end - 1])
        return "".join(parts)

    def attributes(self, text):
        return dict(ATTRIBUTE.findall(self.own_text(text)))

    def walk(self):
        for child in self.children:
            yield child
            yield from child.walk()


def parse(text, path):
    root = Group("file", path, 0, -1)
    stack = [root]
    for token in TOKEN.finditer(text):
        if token.group() == "{":
            start = text.rfind("\n", 0, token.start()) + 1
            header = HEADER.match(text[start:token.start()].strip())
            if not header:
                raise Fault(f"{path}: group header not understood: {text[start:token.start()].strip()!r}")
            group = Group(header.group(1), header.group(2), start, token.start())
            stack[-1].children.append(group)
            stack.append(group)
        elif token.group() == "}":
            if len(stack) == 1:
                raise Fault(f"{path}: unbalanced braces at offset {token.start()}")
            stack.pop().end = token.end()
    if len(stack) != 1:
        raise Fault(f"{path}: {len(stack) - 1} groups are not closed")
    libraries = [group for group in root.children if group.kind == "library"]
    if len(libraries) != 1:
        raise Fault(f"{path}: {len(libraries)} library groups")
    cells = [group for group in libraries[0].children if group.kind == "cell"]
    if len(cells) != 1:
        raise Fault(f"{path}: {len(cells)} cells")
    return libraries[0], cells[0]


class View:
    def __init__(self, path):
        self.path = path
        try:
            self.text = open(path).read()
        except OSError as error:
            raise Fault(f"cannot read {path}: {error}") from None
        self.library, self.cell = parse(self.text, path)
        self.pins = {group.name: group for group in self.cell.walk() if group.kind == "pin"}
        self.templates = {group.name: group for group in self.library.children if group.kind == "lu_table_template"}

    def pin(self, name):
        if name not in self.pins:
            raise Fault(f"{self.path} has no pin {name}")
        return self.pins[name]

    def arcs(self, name):
        pin = self.pin(name)
        return [group.attributes(self.text) for group in pin.children if group.kind == "timing"]


def line_end(text, position):
    """Takes a group's end past the rest of its line."""
    newline = text.find("\n", position)
    return len(text) if newline < 0 else newline + 1


# RESET PIN ARCS
# A reset pin is bounded by a maximum delay that ignores clock latency. Its arc is related to a clock pin of
# period T and holds D + M + T - B, so that the chip's check a + S <= T is a + D + M <= B.
def read_reset_rows(path, bound):
    rows = defaultdict(lambda: defaultdict(float))
    driven = defaultdict(lambda: defaultdict(float))
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error}") from None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] not in ("arc", "driven") or fields[2] not in ("rise", "fall"):
            raise Fault(f"{path}:{number}: line not understood: {line!r}")
        kind, pin, edge, transition, slack, endpoint = fields
        delay = bound - float(slack)
        if kind == "arc":
            key = (pin, edge, float(transition))
            rows[key][endpoint] = max(rows[key].get(endpoint, delay), delay)
        else:
            driven[pin][endpoint] = max(driven[pin].get(endpoint, delay), delay)
    return rows, driven


def read_signoff(path, pins):
    """Sign-off's reset bound, clock periods and the reset pins' endpoint slacks, in ps."""
    bounds, periods, slacks = {}, {}, defaultdict(dict)
    try:
        handle = open(path)
    except OSError as error:
        raise Fault(f"cannot read the sign-off report {path}: {error}") from None
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock" and len(fields) >= 3:
                periods[fields[1]] = float(fields[2]) * 1000
            elif fields[:4] == ["sdc", "set_max_delay", "-ignore_clock_latency", "-from"] and len(fields) == 6:
                for port in fields[4].split():
                    bounds[port.removeprefix("ports:")] = float(fields[5]) * 1000
            elif fields[0] == "slack" and len(fields) == 7 and fields[1] == "max" and fields[6] in pins:
                slacks[fields[6]][fields[5]] = float(fields[4]) * 1000
    if not periods:
        raise Fault(f"{path} gives no clock")
    return bounds, periods, slacks


def reset_arcs(view, args, record):
    related = dict(entry.split("=", 1) for entry in args.related)
    rows, driven = read_reset_rows(args.resets, args.bound)
    bounds, periods, slacks = read_signoff(args.signoff, set(related))
    index = [float(value) for value in args.index.split()]
    measured = sorted({key[2] for key in rows})
    text, edits, templates = view.text, [], []
    record.append(f"reset pins: bound {args.bound:g} ps, margin {args.margin:g} ps, sign-off report {args.signoff}")
    for pin, clock in related.items():
        if bounds.get(pin) is None or abs(bounds[pin] - args.bound) > 0.05:
            raise Fault(f"sign-off bounds {pin} by {bounds.get(pin)} ps, the views by {args.bound:g} ps")
        if clock not in periods:
            raise Fault(f"sign-off has no clock {clock} for {pin}")
        if view.pin(clock).attributes(text).get("clock") != "true":
            raise Fault(f"{clock}, the related pin of {pin}, is no clock pin of {view.path}")
        period = periods[clock]

        # Sign-off's extraction against the routed session, on the paths that sign-off reports from the pin
        gaps = []
        for endpoint, slack in slacks[pin].items():
            if endpoint not in driven[pin]:
                raise Fault(f"sign-off times {pin} to {endpoint}, which the routed session does not reach")
            gaps.append((args.bound - slack - driven[pin][endpoint], endpoint))
        worst_gap = max(gaps) if gaps else None
        if worst_gap and worst_gap[0] > args.margin:
            raise Fault(f"sign-off's delay from {pin} to {worst_gap[1]} exceeds the routed session's by "
                        f"{worst_gap[0]:.1f} ps, more than the margin of {args.margin:g} ps")

        groups = []
        for edge in ("rise", "fall"):
            delays = {}
            for transition in measured:
                endpoints = rows.get((pin, edge, transition))
                if not endpoints:
                    raise Fault(f"no {edge} path from {pin} at an input transition of {transition:g} ps")
                delays[transition] = max(endpoints.values())
            missing = [value for value in index if value not in delays]
            if missing:
                raise Fault(f"{pin} {edge} was not timed at the transitions {missing}")

            # Between two index points the table interpolates, so it is raised by the largest amount by which
            # a measured midpoint lies above the straight line.
            raise_by = 0.0
            for low, high in zip(index, index[1:]):
                middle = (low + high) / 2
                if middle not in delays:
                    raise Fault(f"{pin} {edge} was not timed at {middle:g} ps, between index points")
                raise_by = max(raise_by, delays[middle] - (delays[low] + delays[high]) / 2)
            values = [delays[value] + raise_by + args.margin + period - args.bound for value in index]
            groups.append((edge, values))
            worst = max(rows[(pin, edge, index[0])].items(), key=lambda item: item[1])
            signoff_worst = max((args.bound - slack for slack in slacks[pin].values()), default=None)
            record.append(
                f"  {pin} {edge}: related {clock} (T {period:g} ps), D {delays[index[0]]:.1f} to "
                f"{delays[index[-1]]:.1f} ps over {index[0]:g} to {index[-1]:g} ps of transition, raised "
                f"{raise_by:.1f} ps, arc {values[0]:.1f} to {values[-1]:.1f} ps; worst endpoint {worst[0]}; "
                + (f"sign-off D {signoff_worst:.1f} ps (driven), routed {max(driven[pin].values()):.1f} ps, "
                   f"largest gap {worst_gap[0]:+.1f} ps over {len(gaps)} endpoints"
                   if gaps else "sign-off reports no path from this pin"))

        template = "reset_transition"
        if not templates:
            templates.append(f"  lu_table_template({template}) {{\n"
                             f"    variable_1 : constrained_pin_transition;\n"
                             f"    index_1(\"{','.join(f'{value:g}' for value in index)}\");\n  }}\n")
        arc = (f"      timing() {{\n        related_pin : \"{clock}\";\n        timing_type : setup_rising;\n"
               + "".join(f"        {edge}_constraint({template}) {{\n"
                         f" values(\"{','.join(f'{value:.2f}' for value in values)}\");\n        }}\n"
                         for edge, values in groups)
               + "      }\n")
        group = view.pin(pin)
        for child in group.children:
            edits.append((child.start, line_end(text, child.end), ""))
        closing = text.rfind("\n", 0, group.end - 1) + 1
        edits.append((closing, closing, arc))
    return edits, templates


# SCAN ENABLE
def scan_en_group(view, source_path):
    source = View(source_path)
    for name in SHARED_ATTRIBUTES:
        mine, theirs = view.library.attributes(view.text).get(name), source.library.attributes(source.text).get(name)
        if mine != theirs:
            raise Fault(f"{source_path} has {name} {theirs}, {view.path} {mine}")
    group = source.pin("scan_en")
    block = source.text[group.start:line_end(source.text, group.end)]
    templates = []
    for name in sorted(set(TEMPLATE_USE.findall(block))):
        if name not in source.templates:
            raise Fault(f"{source_path} uses {name}, which it does not define")
        template = source.templates[name]
        body = source.text[template.start:line_end(source.text, template.end)]
        templates.append(body.replace(f"({name})", f"(scan_en_{name})", 1))
    block = TEMPLATE_USE.sub(r"(scan_en_\1)", block)
    target = view.pin("scan_en")
    return [(target.start, line_end(view.text, target.end), block)], templates


# HOLD MARGIN
VALUES = re.compile(r'values\s*\((.*?)\)\s*;', re.S)
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')


def hold_margin(view, entries, record):
    """Raises every hold and removal table of the matching input pins by its margin (ps)."""
    edits = []
    for entry in entries:
        pattern, _, value = entry.rpartition("=")
        margin = float(value)
        matcher = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        names = sorted(name for name, group in view.pins.items() if matcher.match(name)
                       and group.attributes(view.text).get("direction") == "input")
        if not names:
            raise Fault(f"no input pin matches {pattern}")
        tables = 0
        for name in names:
            for arc in view.pin(name).children:
                if arc.kind != "timing" or arc.attributes(view.text).get("timing_type") not in HOLDS:
                    continue
                for table in arc.children:
                    body = view.text[table.body:table.end]
                    found = VALUES.search(body)
                    if not found:
                        raise Fault(f"{name}: {table.kind} of a hold arc has no values")
                    raised = NUMBER.sub(lambda number: f"{float(number.group()) + margin:.2f}".rstrip("0")
                                        .rstrip("."), found.group(1))
                    start = table.body + found.start(1)
                    edits.append((start, start + len(found.group(1)), raised))
                    tables += 1
        record.append(f"hold margin: {margin:g} ps on {tables} tables of {len(names)} pins matching {pattern}")
    return edits


# ARC CHECK
def check_arcs(view, patterns, clocks, resets):
    faults = []
    for entry in patterns:
        pattern, _, count = entry.rpartition("=")
        matcher = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        names = sorted(name for name in view.pins if matcher.match(name))
        if len(names) != int(count):
            faults.append(f"{len(names)} pins match {pattern}, not {count}")
        for name in names:
            arcs = view.arcs(name)
            kinds = {arc.get("timing_type") for arc in arcs}
            related = {arc.get("related_pin") for arc in arcs}
            direction = view.pin(name).attributes(view.text).get("direction")
            if not related <= set(clocks):
                faults.append(f"{name} has arcs to {sorted(related - set(clocks))}, which are no clock pins")
            if direction == "output":
                wanted = {"clock-to-output": LAUNCHES}
            elif name in resets:
                wanted = {"setup or recovery": CHECKS}
            else:
                wanted = {"setup or recovery": CHECKS, "hold or removal": HOLDS}
            for label, kind in wanted.items():
                if not kinds & set(kind):
                    faults.append(f"{name} ({direction}) has no {label} arc")
    for name in clocks:
        if view.pin(name).attributes(view.text).get("clock") != "true":
            faults.append(f"{name} is no clock pin")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", required=True, help="the view that the router wrote")
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--resets", help="the reset pins' slacks from the routed session")
    parser.add_argument("--signoff", help="sign-off's sta.tsv of the same mode and corner")
    parser.add_argument("--related", action="append", default=[], metavar="PIN=CLOCK")
    parser.add_argument("--bound", type=float, help="the reset pins' maximum delay (ps)")
    parser.add_argument("--margin", type=float, default=5.0, help="over sign-off's extraction (ps)")
    parser.add_argument("--index", default="0 10 20 40 80 160 320", help="input transitions of the table (ps)")
    parser.add_argument("--scan-en", help="the view of the scan_en session")
    parser.add_argument("--arcs", action="append", default=[], metavar="PATTERN=COUNT",
                        help="pins that must have arcs (* matches any text), and how many match")
    parser.add_argument("--clocks", default="", help="pins that must be clock pins")
    parser.add_argument("--hold-margin", action="append", default=[], metavar="PATTERN=PS",
                        help="added to the hold arcs of the input pins that match (* matches any text)")
    args = parser.parse_args()
    record = [f"{os.path.basename(args.out)} from {args.raw}"]
    try:
        view = View(args.raw)
        edits, templates = [], []
        if args.resets:
            if args.signoff is None or args.bound is None or not args.related:
                raise Fault("--resets needs --signoff, --bound and --related")
            more, new = reset_arcs(view, args, record)
            edits += more
            templates += new
        if args.scan_en:
            more, new = scan_en_group(view, args.scan_en)
            edits += more
            templates += new
            record.append(f"scan_en: pin group from {args.scan_en}")
        if templates:
            last = max(view.templates.values(), key=lambda group: group.end)
            edits.append((line_end(view.text, last.end), line_end(view.text, last.end), "".join(templates)))
        text = view.text
        for start, end, replacement in sorted(edits, key=lambda edit: edit[0], reverse=True):
            text = text[:start] + replacement + text[end:]
        partial = args.out + ".part"
        with open(partial, "w") as handle:
            handle.write(text)
        written = View(partial)

        # The margins go on last, so that they also raise the arcs taken from the scan_en view. Those of
        # HANDOFF_HOLD_MARGINS (LEVEL:PIN=PS) apply to the views of their level.
        margins = list(args.hold_margin)
        for entry in os.environ.get("HANDOFF_HOLD_MARGINS", "").split():
            level, _, margin = entry.partition(":")
            if not margin:
                raise Fault(f"HANDOFF_HOLD_MARGINS: {entry!r} is not LEVEL:PIN=PS")
            if level == written.cell.name:
                margins.append(margin)
        if margins:
            for start, end, replacement in sorted(hold_margin(written, margins, record), reverse=True):
                text = text[:start] + replacement + text[end:]
            with open(partial, "w") as handle:
                handle.write(text)
            written = View(partial)
        faults = check_arcs(written, args.arcs, args.clocks.split(),
                            {entry.split("=", 1)[0] for entry in args.related})
        if faults:
            os.remove(partial)
            raise Fault("; ".join(faults[:20]) + (f" and {len(faults) - 20} more" if len(faults) > 20 else ""))
        os.replace(partial, args.out)
        checked = sum(int(entry.rpartition("=")[2]) for entry in args.arcs)
        record.append(f"arcs: {checked} listed pins have theirs, clock pins {args.clocks or 'none listed'}")
        verdict = 0
    except (Fault, ValueError) as fault:
        record.append(f"FAIL: {fault}")
        verdict = 1
    record.append(f"{os.path.basename(args.out)}: {'FAIL' if verdict else 'PASS'}")
    with open(args.record, "w") as handle:
        handle.write("\n".join(record) + "\n")
    print("\n".join(record))
    return verdict


if __name__ == "__main__":
    sys.exit(main())
