#!/usr/bin/env python3
import argparse
import os
import sys

# Each fault drops one reset assignment, so that a control output stays unknown after reset.
FAULTS = {
    "fifo_read_pointer": ("rtl/dpd_converter_fifo.sv", "      read_pointer <= 4'd0;\n"),
    "slice_shadow": ("rtl/dpd_slice_store.sv", "      shadow_valid <= 1'b0;\n"),
}


def main():
    parser = argparse.ArgumentParser(description="Write an RTL copy with one reset assignment removed.")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("--out", required=True, help="folder for the damaged file")
    arguments = parser.parse_args()

    source, line = FAULTS[arguments.fault]
    text = open(source).read()
    if text.count(line) != 1:
        sys.exit(f"make_bad_rtl: {source} no longer holds exactly one '{line.strip()}'")
    os.makedirs(arguments.out, exist_ok=True)
    target = os.path.join(arguments.out, os.path.basename(source))
    with open(target, "w") as out:
        out.write(text.replace(line, ""))
    print(target)


if __name__ == "__main__":
    main()
