#!/usr/bin/env python3
import argparse
import os
import re
import sys

# Each fault holds one gate open through a request flop that has no reset and clears on the access,
# so that the gate's enable stays unknown after reset until the first access while the data stay right.
FAULTS = {
    "slice_config_ram": ("rtl/dpd_slice_store.sv", "u_gate_config_ram", "clk", "config_enable"),
}


def main():
    parser = argparse.ArgumentParser(description="Write an RTL copy with one gate held open by a flop without reset.")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("--source-dir", default=".", help="root of the RTL copy")
    parser.add_argument("--out", required=True, help="folder for the damaged file")
    arguments = parser.parse_args()

    source, gate, clock, access = FAULTS[arguments.fault]
    path = os.path.join(arguments.source_dir, source)
    text = open(path).read()
    pattern = re.compile(r"^  dpd_clock_gate " + gate + r" \(\n(.*?)^  \);\n", re.M | re.S)
    instances = pattern.findall(text)
    if len(instances) != 1:
        sys.exit(f"make_bad_gate: {path} no longer holds exactly one {gate}")
    enable = re.search(r"\.enable\s*\((.*)\),\n", instances[0])
    if not enable:
        sys.exit(f"make_bad_gate: {gate} in {path} has no enable connection")

    request = (f"  logic held_request;\n\n"
               f"  always_ff @(posedge {clock}) begin\n"
               f"    held_request <= ({enable.group(1)} | held_request) & ~{access};\n"
               f"  end\n\n")
    instance = pattern.search(text).group(0)
    connection = enable.group(0).replace(enable.group(1), f"{enable.group(1)} | held_request")
    damaged = instance.replace(enable.group(0), connection)
    os.makedirs(arguments.out, exist_ok=True)
    target = os.path.join(arguments.out, os.path.basename(source))
    with open(target, "w") as out:
        out.write(text.replace(instance, request + damaged))
    print(target)


if __name__ == "__main__":
    main()
