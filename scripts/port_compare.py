#!/usr/bin/env python3

import argparse
import os
import re
import sys
from fnmatch import fnmatchcase

from release_tables import list_table, read_signed_reasons, signed_reason_for

KINDS = ("func", "shift", "scan_en")
CHECKS = ("setup", "hold")
COLUMNS = ("level", "kind", "corner", "pin", "direction", "check", "liberty", "routed", "signoff", "arcs")
REASON_KEYS = ("level", "kind", "corner", "pin", "direction", "check", "against")
AGAINST = {"routed": "the routed level", "signoff": "the sign-off report", "report": "the sign-off report"}
UNTIMED, ABSENT, NO_REPORT = "none", "-", "n/a"

RESET_PINS = ("rst_*",)
# The tile's reset pins are asynchronous, bounded by a maximum delay that ignores clock latency, and their arcs are
# the views' own. The slice's rst_n is a synchronous input with a port budget like any other, so its arcs carry the
# same clock-latency difference as the other inputs and the reset rule does not apply to it.
ASYNCHRONOUS_RESETS = {"dpd_tile": RESET_PINS}
LISTED_PINS = ("scan_in*", "scan_out*", "rst_*", "scan_en")
SCAN_EN_PINS = ("scan_en",)

# The Liberty prints its ps values to two decimals, so a check read from one table value of an arc and its
# transition can round by 0.005 ps each. A reset difference counts as optimistic only beyond their sum.
RESET_TOLERANCE_PS = 0.01


def matches(pin, patterns):
    return any(fnmatchcase(pin, pattern) for pattern in patterns)


def group_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# TABLE
def figure(text, allowed):
    if text in allowed:
        return text
    value = float(text)
    if value != value or abs(value) == float("inf"):
        raise ValueError
    return value


def read_table(path):
    rows, seen, header = [], set(), None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                if tuple(fields) != COLUMNS:
                    raise ValueError(f"{path} line {number}: header is not {' '.join(COLUMNS)}")
                header = fields
                continue
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError
                row = dict(zip(COLUMNS, fields))
                if row["kind"] not in KINDS or row["check"] not in CHECKS or \
                        row["direction"] not in ("input", "output") or row["arcs"] not in ("yes", "no") or \
                        not all(row[key] for key in ("level", "corner", "pin")):
                    raise ValueError
                row["liberty"] = figure(row["liberty"], (UNTIMED,))
                row["routed"] = figure(row["routed"], (UNTIMED,))
                row["signoff"] = figure(row["signoff"], (ABSENT, NO_REPORT))
            except ValueError:
                raise ValueError(f"{path} line {number}: unreadable: {line.strip()[:80]}") from None
            key = (row["level"], row["kind"], row["corner"], row["pin"], row["check"])
            if key in seen:
                raise ValueError(f"{path} line {number}: {' '.join(key)} given twice")
            seen.add(key)
            rows.append(row)
    if header is None or not rows:
        raise ValueError(f"{path}: missing section {'header' if header is None else 'rows'}")

    # Same pins at every corner
    pins = {}
    for row in rows:
        pins.setdefault((row["level"], row["kind"]), {}).setdefault(row["corner"], set()).add(
            (row["pin"], row["check"]))
    for (level, kind), corners in pins.items():
        first = next(iter(corners.values()))
        for corner, found in corners.items():
            if found != first:
                odd = sorted(found ^ first)[0]
                raise ValueError(f"{path}: {level} {kind} {corner} differs from the other corners at {' '.join(odd)}")
            single = {pin for pin, _ in found if sum(1 for check in CHECKS if (pin, check) in found) != 2}
            if single:
                raise ValueError(f"{path}: {level} {kind} {corner} {sorted(single)[0]} lacks a check")
    return rows


def write_table(rows, path, note):
    def text(value):
        return f"{value:.3f}" if isinstance(value, float) else value

    with open(path, "w") as handle:
        handle.write(f"# {note}\n")
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(text(row[key]) for key in COLUMNS) + "\n")


# COMPARISON
def compare(rows, reasons, limit):
    """The failing pin checks and every difference, judged by its sign against the written reasons."""
    failures, differences = [], []

    def fail(row, text):
        failures.append((row, text))

    def judge(row, value, against):
        where = dict(level=row["level"], kind=row["kind"], corner=row["corner"], pin=row["pin"],
                     direction=row["direction"], check=row["check"], against=against)
        sign = "optimistic" if value > 0 else "pessimistic"
        entry, status = None, "within the limit"
        if against != "report" and matches(row["pin"], ASYNCHRONOUS_RESETS.get(row["level"], ())) and \
                value > RESET_TOLERANCE_PS:
            status = "optimistic reset"
            fail(row, f"optimistic reset difference {value:+.1f} ps against {AGAINST[against]}")
        elif abs(value) > limit:
            entry = signed_reason_for(reasons, value, **where)
            status = entry["name"] if entry else "no reason"
            if entry is None:
                what = "routed level" if against == "report" else "Liberty"
                fail(row, f"{sign} difference {value:+.1f} ps of the {what} against {AGAINST[against]}, no reason "
                          f"covers it")
        differences.append({"row": row, "value": value, "against": against, "entry": entry, "status": status})

    for row in rows:
        if row["kind"] == "scan_en" and not matches(row["pin"], SCAN_EN_PINS):
            continue
        liberty, routed, report = row["liberty"], row["routed"], row["signoff"]
        timed = {side: isinstance(value, float) for side, value in
                 (("liberty", liberty), ("routed", routed), ("signoff", report))}

        # Arcs
        if row["arcs"] == "no":
            if row["kind"] != "func" and matches(row["pin"], LISTED_PINS):
                fail(row, "no timing arc in the shift view")
            elif row["kind"] == "func" and timed["routed"]:
                fail(row, "no timing arc in the functional view, which the routed level times")

        # One side only
        if timed["liberty"] != timed["routed"]:
            fail(row, f"timed on one side only, by the {'Liberty' if timed['liberty'] else 'routed level'}")
        if timed["signoff"] and not timed["routed"]:
            fail(row, "timed by sign-off and not by the routed level")
        if report == ABSENT and row["direction"] == "output" and timed["routed"]:
            fail(row, "timed by the routed level and missing from the sign-off report")

        # An input shows in the sign-off report only where it starts its endpoint's worst path, so that figure
        # bounds the pin's slack from above and only its optimistic side is judged.
        if timed["liberty"] and timed["routed"]:
            judge(row, liberty - routed, "routed")
        if timed["liberty"] and timed["signoff"]:
            value = liberty - report
            if row["direction"] == "output" or value > 0:
                judge(row, value, "signoff")
        if timed["routed"] and timed["signoff"]:
            value = routed - report
            if row["direction"] == "output" or value > 0:
                judge(row, value, "report")
    return failures, differences


# RECORD
def cell(value):
    return "--" if not isinstance(value, float) else f"{value:.1f}"


def place(difference):
    row = difference["row"]
    return f"{difference['value']:+.1f} ({row['pin']}, {row['corner']}, {difference['against']})"


def extremes(differences):
    liberty = [difference for difference in differences if difference["against"] != "report"]
    optimistic = max((d for d in liberty if d["value"] > 0), key=lambda d: d["value"], default=None)
    pessimistic = min((d for d in liberty if d["value"] < 0), key=lambda d: d["value"], default=None)
    return optimistic, pessimistic


def summary(difference):
    if difference is None:
        return "none"
    row = difference["row"]
    return (f"{difference['value']:+.1f} ps ({row['level']} {row['kind']} {row['corner']} {row['pin']} "
            f"{row['check']} against {AGAINST[difference['against']]}, {difference['status']})")


def group_tables(rows, differences):
    tables = []
    keys = []
    for row in rows:
        if (row["level"], row["kind"]) not in keys:
            keys.append((row["level"], row["kind"]))
    for level, kind in keys:
        groups = {}
        for row in rows:
            if row["level"] != level or row["kind"] != kind:
                continue
            if kind == "scan_en" and not matches(row["pin"], SCAN_EN_PINS):
                continue
            groups.setdefault((group_of(row["pin"]), row["direction"], row["check"]), []).append(row)
        found = {}
        for difference in differences:
            row = difference["row"]
            if row["level"] == level and row["kind"] == kind:
                found.setdefault((group_of(row["pin"]), row["direction"], row["check"]), []).append(difference)
        body = []
        for key in sorted(groups, key=lambda key: (key[1], key[0], CHECKS.index(key[2]))):
            group, direction, check = key
            members = groups[key]
            pins = len({row["pin"] for row in members})
            timed = [row for row in members if isinstance(row["routed"], float) or isinstance(row["liberty"], float)]
            if not timed:
                body.append([f"``{group}``", "out" if direction == "output" else "in", check, pins,
                             "untimed", "--", "--", "--", "--", "--", ""])
                continue
            worst = min(timed, key=lambda row: row["routed"] if isinstance(row["routed"], float) else row["liberty"])
            liberty_found = [d for d in found.get(key, []) if d["against"] != "report"]
            optimistic = max((d for d in liberty_found if d["value"] > 0), key=lambda d: d["value"], default=None)
            pessimistic = min((d for d in liberty_found if d["value"] < 0), key=lambda d: d["value"], default=None)
            names = sorted({d["entry"]["name"] for d in found.get(key, []) if d["entry"]})
            body.append([f"``{group}``", "out" if direction == "output" else "in", check, pins,
                         f"``{worst['pin']}`` {worst['corner']}", cell(worst["liberty"]), cell(worst["routed"]),
                         cell(worst["signoff"]), place(optimistic) if optimistic else "--",
                         place(pessimistic) if pessimistic else "--", ", ".join(names)])
        title = f"{level}, {'scan_en free' if kind == 'scan_en' else kind + ' mode'}: slack by port group (ps)"
        tables.append(list_table(title, ["Ports", "Dir.", "Check", "Pins", "Worst pin", "Liberty", "Routed",
                                         "Sign-off", "Most optimistic", "Most pessimistic", "Reasons"],
                                 body, [11, 4, 5, 4, 12, 7, 7, 7, 14, 14, 15]))
    return tables


def write_record(build, rows, reasons, failures, differences, preamble, ran):
    optimistic, pessimistic = extremes(differences)
    names = {entry["name"]: entry for entry in reasons}
    used = sorted({d["entry"]["name"] for d in differences if d["entry"]})
    text = ["Hand-off Liberty against the routed levels at their ports", "=" * 57, ""]
    text += preamble + [""]
    text += group_tables(rows, differences)
    if used:
        text += [list_table("Written reasons in use", ["Name", "Sign", "Bound (ps)", "Reason"],
                            [[name, names[name]["sign"], f"{names[name]['max']:g}", " ".join(names[name]["reason"].split())]
                             for name in used], [12, 10, 8, 70])]
    text += ["Failing pins", "-" * 12, ""]
    if failures:
        text.append(list_table(f"Failing pin checks ({len(failures)})", ["Level", "Kind", "Corner", "Pin", "Check",
                                                                          "Finding"],
                               [[row["level"], row["kind"], row["corner"], f"``{row['pin']}``", row["check"], finding]
                                for row, finding in failures], [10, 7, 6, 14, 6, 57]))
    else:
        text += ["None.", ""]
    with open(os.path.join(build, "liberty_ports.rst"), "w") as handle:
        handle.write("\n".join(text))

    checks = sum(1 for row in rows if row["kind"] != "scan_en" or matches(row["pin"], SCAN_EN_PINS))
    figures = f"largest optimistic {summary(optimistic)}, largest pessimistic {summary(pessimistic)}"
    if failures:
        row, finding = failures[0]
        line = (f"liberty ports: FAIL: {len(failures)} failing pin checks of {checks}, first {row['level']} "
                f"{row['kind']} {row['corner']} {row['pin']} {row['check']}: {finding}; {figures} ({ran})")
    else:
        line = f"liberty ports: PASS: {checks} pin checks, {figures} ({ran})"
    with open(os.path.join(build, "liberty_ports.txt"), "w") as handle:
        handle.write(line + "\n")
    for row, finding in failures:
        print(f"liberty ports: FAIL: {row['level']} {row['kind']} {row['corner']} {row['pin']} {row['check']}: "
              f"{finding}")
    print(line)
    return 1 if failures else 0


def judge_table(rows, reasons_path, build, limit, preamble, ran):
    reasons = read_signed_reasons(reasons_path, "liberty", REASON_KEYS)
    failures, differences = compare(rows, reasons, limit)
    return write_record(build, rows, reasons, failures, differences, preamble, ran)


def main():
    parser = argparse.ArgumentParser(description="Judges a table of port slacks that liberty_ports.py wrote.")
    parser.add_argument("--table", required=True)
    parser.add_argument("--reasons", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                          "release_reasons.toml"))
    parser.add_argument("--build", required=True)
    parser.add_argument("--limit-ps", type=float, default=5.0, help="difference that needs a reason")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    for name in ("liberty_ports.rst", "liberty_ports.txt"):
        if os.path.exists(os.path.join(args.build, name)):
            os.remove(os.path.join(args.build, name))
    try:
        rows = read_table(args.table)
        return judge_table(rows, args.reasons, args.build, args.limit_ps,
                           [f"The figures are those of the table {args.table}."], f"table {args.table}")
    except (ValueError, OSError) as error:
        line = f"liberty ports: FAIL: {error}"
        with open(os.path.join(args.build, "liberty_ports.txt"), "w") as handle:
            handle.write(line + "\n")
        print(line)
        return 1


if __name__ == "__main__":
    sys.exit(main())
