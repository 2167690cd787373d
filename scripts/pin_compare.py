#!/usr/bin/env python3

import argparse
import shlex
import sys
from collections import Counter
from decimal import Decimal
from fractions import Fraction

ATTRIBUTES = ("DIRECTION", "USE")


class Unreadable(Exception):
    pass


def microns(value):
    return str(Decimal(value.numerator) / value.denominator)


def coordinates(words, units):
    values = [Fraction(word) for word in words]
    if any((value * units).denominator != 1 for value in values):
        raise ValueError("off the database grid")
    return values


def rectangle(words, units):
    x0, y0, x1, y1 = coordinates(words, units)
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def shape_text(shape):
    layer, box = shape
    return f"{layer} " + " ".join(microns(value) for value in box)


# READERS
# Each returns the macro's name, units, size, origin and pins, or raises Unreadable with every line that it could not
# read. A pin is {"DIRECTION": ..., "USE": ..., "shapes": Counter of (layer, (x0, y0, x1, y1))} in microns.
def read_lines(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable([f"{path}: cannot be read ({error})"])
    if not any(line.strip() for line in lines):
        raise Unreadable([f"{path}: empty"])
    return lines


def read_lef(path, macro_name):
    lines = read_lines(path)
    faults = []
    units = size = None
    origin = (Fraction(0), Fraction(0))
    pins = {}
    macro = pin = layer = None
    in_obs = done = False

    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        where = f"{path}:{number}: cannot read '{line.strip()}'"
        if not words or line.strip().startswith("#") or done:
            continue
        try:
            if words[:2] == ["DATABASE", "MICRONS"]:
                units = int(words[2])
            elif macro is None:
                if words[0] == "MACRO" and (macro_name is None or words[1] == macro_name):
                    macro = words[1]
            elif in_obs:
                in_obs = words != ["END"]
            elif pin is None:
                if words == ["END", macro]:
                    done = True
                elif words[0] == "SIZE":
                    if len(words) != 5 or words[2:5:2] != ["BY", ";"]:
                        raise ValueError
                    size = tuple(coordinates((words[1], words[3]), units))
                elif words[0] == "ORIGIN":
                    if words[3:] != [";"]:
                        raise ValueError
                    origin = tuple(coordinates(words[1:3], units))
                elif words[0] == "PIN":
                    if len(words) != 2:
                        raise ValueError
                    if words[1] in pins:
                        faults.append(f"{path}:{number}: pin {words[1]} given twice")
                    pin = words[1]
                    pins[pin] = {"DIRECTION": None, "USE": None, "shapes": Counter()}
                elif words == ["OBS"]:
                    in_obs = True

            # PIN SECTION
            elif words[0] in ATTRIBUTES and words[2:] == [";"]:
                pins[pin][words[0]] = words[1]
            elif words == ["PORT"]:
                layer = None
            elif words[0] == "LAYER" and words[2:] == [";"]:
                layer = words[1]
            elif words[0] == "RECT" and words[5:] == [";"] and layer:
                pins[pin]["shapes"][(layer, rectangle(words[1:5], units))] += 1
            elif words == ["END"]:
                layer = None
            elif words == ["END", pin]:
                pin = layer = None
            else:
                faults.append(where)
        except (IndexError, ValueError, TypeError, ZeroDivisionError):
            faults.append(where)

    if units is None:
        faults.append(f"{path}: no DATABASE MICRONS")
    if macro is None:
        faults.append(f"{path}: no macro {macro_name or ''}".rstrip())
    elif not done:
        faults.append(f"{path}: the file ends inside macro {macro}")
    if macro and size is None:
        faults.append(f"{path}: macro {macro} has no SIZE")
    faults += [f"{path}: pin {name} has no shape" for name, pin in pins.items() if not pin["shapes"]]
    if macro and not pins:
        faults.append(f"{path}: macro {macro} has no pins")
    if faults:
        raise Unreadable(faults)
    return macro, units, size, origin, pins


# A pin table has a line UNITS n, a line MACRO name SIZE x y ORIGIN x y, then one line a pin shape:
# PIN name direction use layer x0 y0 x1 y1, with - for a direction or use that the LEF did not give.
def read_table(path, macro_name):
    lines = read_lines(path)
    faults = []
    units = macro = None
    pins = {}

    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "UNITS" and len(words) == 2 and units is None:
                units = int(words[1])
            elif words[0] == "MACRO" and len(words) == 8 and words[2:6:3] == ["SIZE", "ORIGIN"] and macro is None:
                macro = words[1]
                size = tuple(coordinates(words[3:5], units))
                origin = tuple(coordinates(words[6:8], units))
            elif words[0] == "PIN" and len(words) == 9 and macro:
                pin = pins.setdefault(words[1], {"DIRECTION": words[2], "USE": words[3], "shapes": Counter()})
                if [pin["DIRECTION"], pin["USE"]] != words[2:4]:
                    raise ValueError("the pin's attributes differ from its earlier line")
                pin["shapes"][(words[4], rectangle(words[5:9], units))] += 1
            else:
                raise ValueError
        except (ValueError, TypeError, ZeroDivisionError):
            faults.append(f"{path}:{number}: cannot read '{line.strip()}'")

    if macro is None:
        faults.append(f"{path}: no UNITS and MACRO lines")
    elif macro_name not in (None, macro):
        faults.append(f"{path}: the table is of macro {macro}, not {macro_name}")
    if macro and not pins:
        faults.append(f"{path}: no pins")
    if faults:
        raise Unreadable(faults)
    for pin in pins.values():
        for key in ATTRIBUTES:
            pin[key] = None if pin[key] == "-" else pin[key]
    return macro, units, size, origin, pins


def read_view(path, macro_name):
    return read_table(path, macro_name) if path.endswith(".pins") else read_lef(path, macro_name)


# COMPARISON
def compare(reference, candidate):
    _, _, ref_size, ref_origin, ref_pins = reference
    _, _, size, origin, pins = candidate
    differences = []
    if size != ref_size:
        differences.append(f"macro SIZE {' x '.join(map(microns, size))} um, "
                           f"reference {' x '.join(map(microns, ref_size))} um")
    if origin != ref_origin:
        differences.append(f"macro ORIGIN {' '.join(map(microns, origin))}, "
                           f"reference {' '.join(map(microns, ref_origin))}")
    for name in ref_pins:
        if name not in pins:
            differences.append(f"pin {name}: missing from the candidate")
            continue
        for key in ATTRIBUTES:
            if pins[name][key] != ref_pins[name][key]:
                differences.append(f"pin {name}: {key} {pins[name][key] or 'none'}, "
                                   f"reference {ref_pins[name][key] or 'none'}")
        missing = ref_pins[name]["shapes"] - pins[name]["shapes"]
        extra = pins[name]["shapes"] - ref_pins[name]["shapes"]
        if missing or extra:
            differences.append(f"pin {name}: shapes differ, reference only: "
                               f"{'; '.join(map(shape_text, sorted(missing.elements()))) or 'none'}, "
                               f"candidate only: {'; '.join(map(shape_text, sorted(extra.elements()))) or 'none'}")
    for name in pins:
        if name not in ref_pins:
            differences.append(f"pin {name}: not in the reference")
    return differences


# SIDE, LAYER AND ORDER
# A pin's side is the die edge that its shapes reach; a pin whose shapes reach no edge, such as a supply strap, has
# none, and one whose shapes reach two edges has both. Pins of one side are ordered along it, west to east or south
# to north, by the lowest point where their shapes meet the edge.
SIDES = ("north", "south", "east", "west")


def placement(pin, size, origin):
    x_low, y_low = -origin[0], -origin[1]
    x_high, y_high = size[0] - origin[0], size[1] - origin[1]
    reached = {}
    for layer, (x0, y0, x1, y1) in pin["shapes"]:
        for side, touches, position in (("north", y1 >= y_high, x0), ("south", y0 <= y_low, x0),
                                        ("east", x1 >= x_high, y0), ("west", x0 <= x_low, y0)):
            if touches:
                reached[side] = min(position, reached.get(side, position))
    side = "+".join(name for name in SIDES if name in reached) or "none"
    layers = " ".join(sorted({layer for layer, _ in pin["shapes"]}))
    return side, layers, reached.get(side)


def out_of_order(reference, candidate):
    """The pins of the reference sequence that the longest sequence common to both leaves out."""
    lengths = [[0] * (len(candidate) + 1) for _ in range(len(reference) + 1)]
    for i in range(len(reference) - 1, -1, -1):
        for j in range(len(candidate) - 1, -1, -1):
            lengths[i][j] = (lengths[i + 1][j + 1] + 1 if reference[i] == candidate[j]
                             else max(lengths[i + 1][j], lengths[i][j + 1]))
    kept, i, j = set(), 0, 0
    while i < len(reference) and j < len(candidate):
        if reference[i] == candidate[j]:
            kept.add(reference[i])
            i, j = i + 1, j + 1
        elif lengths[i + 1][j] >= lengths[i][j + 1]:
            i += 1
        else:
            j += 1
    return [name for name in reference if name not in kept]


def compare_order(reference, candidate):
    _, _, ref_size, ref_origin, ref_pins = reference
    _, _, size, origin, pins = candidate
    ref_places = {name: placement(pin, ref_size, ref_origin) for name, pin in ref_pins.items()}
    places = {name: placement(pin, size, origin) for name, pin in pins.items()}
    differences = []
    for name, (side, layers, _) in ref_places.items():
        if name not in places:
            differences.append(f"pin {name}: missing from the candidate")
            continue
        if places[name][0] != side:
            differences.append(f"pin {name}: side {places[name][0]}, reference {side}")
        if places[name][1] != layers:
            differences.append(f"pin {name}: layer {places[name][1]}, reference {layers}")
    for name in places:
        if name not in ref_places:
            differences.append(f"pin {name}: not in the reference")

    # Only pins that keep their side in both views take part in its sequence.
    for side in SIDES:
        common = [name for name, place in ref_places.items()
                  if place[0] == side and name in places and places[name][0] == side]
        ref_sequence = sorted(common, key=lambda name: (ref_places[name][2], name))
        sequence = sorted(common, key=lambda name: (places[name][2], name))
        for name in out_of_order(ref_sequence, sequence):
            index = sequence.index(name)
            before = sequence[index - 1] if index else "the corner"
            after = sequence[index + 1] if index + 1 < len(sequence) else "the corner"
            differences.append(f"pin {name}: out of order on the {side} side, now between {before} and {after}")
    return differences


# WRITERS
def write_table(view, out, comment):
    macro, units, size, origin, pins = view
    lines = [f"# {comment}", f"UNITS {units}",
             f"MACRO {macro} SIZE {' '.join(map(microns, size))} ORIGIN {' '.join(map(microns, origin))}"]
    for name, pin in pins.items():
        for shape in sorted(pin["shapes"].elements()):
            lines.append(f"PIN {name} {pin['DIRECTION'] or '-'} {pin['USE'] or '-'} {shape_text(shape)}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_lef(view, out):
    macro, units, size, origin, pins = view
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS",
             f"    DATABASE MICRONS {units} ;", "END UNITS", "", f"MACRO {macro}", "  CLASS BLOCK ;",
             f"  ORIGIN {' '.join(map(microns, origin))} ;", f"  SIZE {' BY '.join(map(microns, size))} ;"]
    for name, pin in pins.items():
        lines.append(f"  PIN {name}")
        lines += [f"    {key} {pin[key]} ;" for key in ATTRIBUTES if pin[key]]
        lines.append("    PORT")
        for layer, box in sorted(pin["shapes"].elements()):
            lines += [f"      LAYER {layer} ;", f"        RECT  {' '.join(map(microns, box))} ;"]
        lines += ["    END", f"  END {name}"]
    lines += [f"END {macro}", "", "END LIBRARY"]
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Compares the pins, size and origin of a macro in two LEF files "
                                                 "or pin tables (*.pins), or the side, layer and order of its pins, "
                                                 "and writes a pin table or a LEF of one.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("compare", help="every pin of the reference must be in the candidate, the same")
    command.add_argument("reference")
    command.add_argument("candidate")
    command = commands.add_parser("order", help="every pin of the reference must be in the candidate on the same "
                                                "side and layer, in the same order along its side")
    command.add_argument("reference")
    command.add_argument("candidate")
    command = commands.add_parser("table", help="write the pin table of a LEF")
    command.add_argument("lef")
    command.add_argument("--out", required=True)
    command.add_argument("--source", required=True, help="what the LEF is, kept in the table's first line")
    command = commands.add_parser("lef", help="write a LEF of the pins of a pin table")
    command.add_argument("table")
    command.add_argument("--out", required=True)
    for command in commands.choices.values():
        command.add_argument("--macro", help="the macro to read, by default the first in the file")
    args = parser.parse_args()

    try:
        if args.command in ("compare", "order"):
            reference = read_view(args.reference, args.macro)
            candidate = read_view(args.candidate, args.macro)
        elif args.command == "table":
            view = read_lef(args.lef, args.macro)
        else:
            view = read_table(args.table, args.macro)
    except Unreadable as unreadable:
        faults = unreadable.args[0]
        print("\n".join(faults))
        label = "pin order" if args.command == "order" else "pin compare"
        print(f"{label}: FAIL, {len(faults)} {'difference' if len(faults) == 1 else 'differences'}")
        return 1

    if args.command == "table":
        command_line = shlex.join(["python3", "scripts/pin_compare.py"] + sys.argv[1:])
        write_table(view, args.out, f"Written by scripts/pin_compare.py: {command_line}")
        print(f"{args.out}: {len(view[4])} pins, {sum(sum(pin['shapes'].values()) for pin in view[4].values())} shapes")
        return 0
    if args.command == "lef":
        write_lef(view, args.out)
        print(f"{args.out}: {len(view[4])} pins of macro {view[0]}")
        return 0

    differences = (compare if args.command == "compare" else compare_order)(reference, candidate)
    label = "pin compare" if args.command == "compare" else "pin order"
    for line in differences:
        print(line)
    if differences:
        count = len(differences)
        print(f"{label}: FAIL, {count} {'difference' if count == 1 else 'differences'}")
        return 1
    print(f"{label}: PASS, {len(reference[4])} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
