#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
LATCH = re.compile(r"^DLLx\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_")
INVERTER = re.compile(r"^(CK)?INV\w+_ASAP7_75t_")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
PATTERN_LENGTH = 64


class Failure(Exception):
    pass


# NETLIST
def read_netlist(path, top):
    if not os.path.isfile(path):
        raise Failure(f"no netlist {path}")
    text = open(path).read()
    match = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise Failure(f"no module {top} in {path}")
    body = match.group(1)
    cells = {}
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            assigns.append((left.strip(), right.strip()))
            continue
        found = STATEMENT.match(statement)
        if not found:
            if statement.startswith("(") or statement.startswith("//"):
                continue
            raise Failure(f"unparsed statement: {statement[:80]}")
        master, name, pins_text = found.groups()
        pins = {}
        for pin, net in PIN.findall(pins_text):
            pins[pin] = net.strip()
        cells[name.strip()] = (master, pins)
    return text, cells, assigns


def loads_by_net(cells):
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("QN", "Q", "Y", "GCLK", "CON", "SN", "H", "L"):
                continue
            loads.setdefault(net, []).append((name, pin))
    return loads


# CHAINS
def next_sinks(net, cells, loads, ports, inverted, seen):
    """Chain sinks behind net, through buffers and inverters: (kind, name, inversion)."""
    if net in seen:
        return []
    seen.add(net)
    sinks = []
    if net in ports:
        sinks.append(("port", ports[net], inverted))
    for name, pin in loads.get(net, []):
        master = cells[name][0]
        if FLOP.match(master) and pin == "SI":
            sinks.append(("flop", name, inverted))
        elif LATCH.match(master) and pin == "D" and name.startswith("scan_lockup"):
            sinks.append(("latch", name, inverted))
        elif BUFFER.match(master) and pin == "A":
            sinks += next_sinks(cells[name][1].get("Y"), cells, loads, ports, inverted, seen)
        elif INVERTER.match(master) and pin == "A":
            sinks += next_sinks(cells[name][1].get("Y"), cells, loads, ports, not inverted, seen)
    return sinks


def trace(cells, assigns, chains, first_port):
    loads = loads_by_net(cells)
    ports = {}
    for chain in range(chains):
        ports[f"scan_out[{first_port + chain}]"] = chain
    for left, right in assigns:
        if left in ports:
            ports[right] = ports[left]
    result = []
    for chain in range(chains):
        net = f"scan_in[{first_port + chain}]"
        flops, latches, inverters = [], 0, 0
        inverted = False
        while True:
            sinks = next_sinks(net, cells, loads, ports, False, set())
            if len(sinks) != 1:
                names = ", ".join(f"{kind} {name}" for kind, name, _ in sinks) or "nothing"
                raise Failure(f"chain {chain}: net {net} reaches {names}")
            kind, name, through_inverter = sinks[0]
            if through_inverter:
                inverters += 1
                inverted = not inverted
            if kind == "port":
                if name != chain:
                    raise Failure(f"chain {chain} ends at scan_out of chain {name}")
                break
            if kind == "flop":
                flops.append(name)
                inverted = not inverted
                net = cells[name][1].get("QN")
            else:
                latches += 1
                net = cells[name][1].get("Q")
            if net is None or len(flops) > 100000:
                raise Failure(f"chain {chain}: {kind} {name} has no output net")
        result.append({"chain": chain, "port": first_port + chain, "length": len(flops), "lockups": latches,
                       "inverters": inverters, "inverted": inverted, "first": flops[0] if flops else None,
                       "last": flops[-1] if flops else None, "flops": flops})
    return result


# STIMULUS
def pattern(chain, cycles):
    bits = []
    bits += [index % 2 for index in range(16)]                          # alternating
    bits += [1 if index == chain % 16 else 0 for index in range(16)]    # walking one
    bits += [0 if index == (chain * 7 + 5) % 16 else 1 for index in range(16)]  # walking zero
    bits += [(chain >> index) & 1 for index in range(8)] + [1, 1, 0, 0, 1, 0, 0, 0]  # chain number
    filler = [(index // 3) % 2 for index in range(cycles)]
    return (bits + filler)[:cycles]


def prepare(arguments):
    text, cells, assigns = read_netlist(arguments.netlist, arguments.top)
    chains = trace(cells, assigns, arguments.chains, arguments.first_port)
    flops = [name for name, (master, _) in cells.items() if FLOP.match(master)]
    longest = max(chain["length"] for chain in chains)
    cycles = longest + PATTERN_LENGTH + 8
    os.makedirs(arguments.out, exist_ok=True)

    # One kit model a function: the L and SL flavours run as the R cell.
    run_text = re.sub(r"^(\s*)([A-Za-z]\w*?)_ASAP7_75t_(?:L|SL)(\s)", r"\1\2_ASAP7_75t_R\3", text, flags=re.M)
    with open(os.path.join(arguments.out, "netlist.v"), "w") as out:
        out.write(run_text)

    streams = [pattern(chain["chain"], cycles) for chain in chains]
    with open(os.path.join(arguments.out, "stimulus.mem"), "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(streams[chain][cycle]) for chain in reversed(range(len(chains)))) + "\n")
    summary = {"netlist": arguments.netlist, "top": arguments.top, "cycles": cycles, "scan_flops": len(flops),
               "chains": chains}
    with open(os.path.join(arguments.out, "chains.json"), "w") as out:
        json.dump(summary, out, indent=1)
    with open(os.path.join(arguments.out, "plusargs"), "w") as out:
        out.write(f"+stimulus={arguments.out}/stimulus.mem +response={arguments.out}/response.txt +cycles={cycles}\n")
    print(f"traced {len(chains)} chains, {sum(c['length'] for c in chains)} of {len(flops)} scan flops, "
          f"{cycles} shift cycles")


# CHECK
def measured_length(expected, response, cycles):
    for lag in range(0, cycles - PATTERN_LENGTH + 1):
        for inversion in (0, 1):
            if all(response[cycle] == str(expected[cycle - lag] ^ inversion) for cycle in range(lag, cycles)):
                return lag, inversion
    return None, None


def check(arguments):
    arguments.response = arguments.response or os.path.join(arguments.out, "response.txt")
    arguments.log = arguments.log or os.path.join(arguments.out, "shift.log")
    summary_path = os.path.join(arguments.out, "chains.json")
    if not os.path.isfile(summary_path):
        raise Failure(f"no chain summary {summary_path}")
    summary = json.load(open(summary_path))
    chains = summary["chains"]
    cycles = summary["cycles"]
    status_path = re.sub(r"\.log$", ".status", arguments.log)
    if not os.path.isfile(arguments.log) or not os.path.isfile(status_path):
        raise Failure(f"the simulation left no log or status ({arguments.log})")
    status = open(status_path).read().strip()
    if status == "124":
        raise Failure("the simulation timed out")
    if status != "0":
        tail = [line.rstrip() for line in open(arguments.log) if line.strip()][-8:]
        raise Failure(f"the simulation exited with {status or 'no status'}:\n  " + "\n  ".join(tail))
    if f"scan bench: {cycles} cycles shifted" not in open(arguments.log).read():
        raise Failure(f"the simulation did not report {cycles} shift cycles")
    if not os.path.isfile(arguments.response):
        raise Failure(f"no response {arguments.response}: the simulation did not run to its end")
    lines = [line.strip() for line in open(arguments.response) if line.strip()]
    if len(lines) != cycles or any(len(line) != len(chains) or set(line) - set("01xz") for line in lines):
        raise Failure(f"response {arguments.response}: expected {cycles} lines of {len(chains)} bits, "
                      f"read {len(lines)}")

    faults = []
    if len(chains) != arguments.chains:
        faults.append(f"{len(chains)} chains, the target is {arguments.chains}")
    on_chains = sum(chain["length"] for chain in chains)
    if on_chains != summary["scan_flops"]:
        faults.append(f"{summary['scan_flops'] - on_chains} scan flops are on no chain")
    names = [name for chain in chains for name in chain["flops"]]
    if len(names) != len(set(names)):
        faults.append("a scan flop is on two chains")

    print(f"{'chain':>5} {'port':>5} {'length':>6} {'lockups':>7} {'inverts':>7} {'measured':>8}  result")
    for chain in chains:
        index = chain["chain"]
        expected = pattern(index, cycles)
        response = [line[len(chains) - 1 - index] for line in lines]
        length = chain["length"]
        inversion = int(chain["inverted"])
        problems = []
        if length > arguments.max_length:
            problems.append(f"over {arguments.max_length} flops")
        if length == 0:
            problems.append("no flop")
        wrong = [cycle for cycle in range(length, cycles)
                 if response[cycle] != str(expected[cycle - length] ^ inversion)]
        if wrong:
            problems.append(f"{len(wrong)} wrong bits from shift cycle {wrong[0]}")
        lag, measured_inversion = measured_length(expected, response, cycles)
        measured = "none" if lag is None else f"{lag}{'/inv' if measured_inversion else ''}"
        print(f"{index:>5} {chain['port']:>5} {length:>6} {chain['lockups']:>7} "
              f"{'yes' if inversion else 'no':>7} {measured:>8}  {'FAIL ' + '; '.join(problems) if problems else 'ok'}")
        if problems:
            faults.append(f"chain {index} (scan_out[{chain['port']}]): {'; '.join(problems)}")

    lengths = [chain["length"] for chain in chains]
    print(f"{summary['top']}: {len(chains)} chains, {on_chains} flops, lengths {min(lengths)} to {max(lengths)}, "
          f"{sum(chain['lockups'] for chain in chains)} lockup latches")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print("scan shift PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist and judge a shift run.")
    parser.add_argument("mode", choices=("prepare", "check"))
    parser.add_argument("--netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--first-port", type=int, default=0)
    parser.add_argument("--max-length", type=int, default=400)
    parser.add_argument("--out", required=True)
    parser.add_argument("--response")
    parser.add_argument("--log", help="simulation log, with its exit status beside it in NAME.status")
    arguments = parser.parse_args()
    try:
        if arguments.mode == "prepare":
            prepare(arguments)
            return 0
        return check(arguments)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
