#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scan"))
import scan_chains  # noqa: E402


def set_pin(text, instance, pin, net):
    statement = re.compile(r"(^\s*\w+\s+" + re.escape(instance) + r"\s*\()(.*?)(\);)", re.S | re.M)
    found = statement.search(text)
    if not found:
        sys.exit(f"break_chain: no instance {instance}")
    net = net + " " if net.startswith("\\") else net
    pins, count = re.subn(r"\." + pin + r"\s*\((\\\S+\s|[^()]*?)\)", lambda _: f".{pin}({net})", found.group(2))
    if count != 1:
        sys.exit(f"break_chain: {instance} has no single pin {pin}")
    return text[:found.start(2)] + pins + text[found.end(2):]


def main():
    parser = argparse.ArgumentParser(description="Damage one scan chain of a stitched netlist.")
    parser.add_argument("fault", choices=("enable", "skip"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text, cells, assigns = scan_chains.read_netlist(arguments.netlist, arguments.top)
    flops = scan_chains.trace(cells, assigns, arguments.chains, 0)[arguments.chain]["flops"]
    middle = len(flops) // 2
    if arguments.fault == "enable":
        # The middle flop loads its functional input in shift: the wiring still traces as a chain.
        text = set_pin(text, flops[middle], "SE", "1'b0")
    else:
        # The flop after the middle one takes the middle one's scan input, so the middle flop leaves the chain.
        text = set_pin(text, flops[middle + 1], "SI", cells[flops[middle]][1]["SI"])
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"{arguments.out}: {arguments.fault} fault at {flops[middle]} of chain {arguments.chain}")


if __name__ == "__main__":
    main()
