#!/usr/bin/env python3

import argparse
import itertools
import json
import os
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_PINS = {"CLK"}
SCAN_PINS = {"SE", "SI"}


def fail(message):
    print("eco cones: FAIL: " + message)
    sys.exit(1)


# NETLIST READING
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{};,.:]|\S")
    for match in pattern.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}          # instance -> master
        self.pins = {}           # instance -> {pin: net}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}         # net -> (instance, pin) or ("", port)
        self.loads = defaultdict(list)
        self.directions = directions
        self.read(path)

    def read(self, path):
        words = list(tokens(open(path).read()))
        position = 0
        count = len(words)

        def bus_bits(index):
            # [msb:lsb] after a declaration keyword
            if words[index] == "[":
                msb, lsb = int(words[index + 1]), int(words[index + 3])
                return index + 5, list(range(min(msb, lsb), max(msb, lsb) + 1))
            return index, None

        while position < count and words[position] != "module":
            position += 1
        while position < count and words[position] != ";":
            position += 1
        position += 1
        while position < count:
            word = words[position]
            if word == "endmodule":
                break
            if word in ("input", "output", "wire", "inout"):
                position, bits = bus_bits(position + 1)
                names = []
                while words[position] != ";":
                    if words[position] != ",":
                        names.append(words[position])
                    position += 1
                position += 1
                for name in names:
                    expanded = [name] if bits is None else ["%s[%d]" % (name, bit) for bit in bits]
                    if word == "input":
                        self.inputs.update(expanded)
                    elif word == "output":
                        self.outputs.update(expanded)
                    elif word == "inout":
                        fail("inout port %s is not handled" % name)
                continue
            if word == "assign":
                fail("%s: assign statements are not handled" % path)
            master, instance = word, words[position + 1]
            if words[position + 2] != "(":
                fail("%s: cannot read the statement at %s %s" % (path, master, instance))
            position += 3
            connections = {}
            while words[position] != ")":
                if words[position] == ",":
                    position += 1
                    continue
                if words[position] != ".":
                    fail("%s: instance %s has a connection by order" % (path, instance))
                pin = words[position + 1]
                if words[position + 2] != "(":
                    fail("%s: cannot read pin %s of %s" % (path, pin, instance))
                position += 3

                def one_net():
                    nonlocal position
                    net = words[position]
                    position += 1
                    if words[position] == "[":
                        if words[position + 2] != "]":
                            fail("%s: a part select on pin %s of %s" % (path, pin, instance))
                        net = "%s[%s]" % (net, words[position + 1])
                        position += 3
                    return net

                if words[position] == "{":
                    # A concatenation lists the bus pin's bits from the highest down.
                    position += 1
                    bits = []
                    while words[position] != "}":
                        if words[position] == ",":
                            position += 1
                            continue
                        bits.append(one_net())
                    position += 1
                    for index, net in enumerate(reversed(bits)):
                        connections["%s[%d]" % (pin, index)] = net
                elif words[position] != ")":
                    connections[pin] = one_net()
                if words[position] != ")":
                    fail("%s: pin %s of %s holds more than one net" % (path, pin, instance))
                position += 1
            position += 1
            if words[position] != ";":
                fail("%s: no semicolon after instance %s" % (path, instance))
            position += 1
            self.cells[instance] = master
            self.pins[instance] = connections
        for port in self.inputs:
            self.driver[port] = ("", port)
        for instance, connections in self.pins.items():
            for pin, net in connections.items():
                direction = self.direction(instance, pin)
                if direction == "output":
                    if net in self.driver and self.driver[net][0] != instance:
                        fail("net %s has two drivers" % net)
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def direction(self, instance, pin):
        master = self.cells[instance]
        directions = self.directions.get(master)
        if directions is None or pin not in directions:
            fail("no direction for pin %s of %s (%s)" % (pin, master, instance))
        return directions[pin]


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
                directions[macro] = {}
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = fields[1].lower()
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                macro = None
    # Bus pins are named bit by bit in the LEF (A[3]) and in the netlist alike.
    return directions


def function_of(master):
    name = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
    name = re.sub(r"x(p?\d+)f?$", "", name)
    if name in ("CKINVDC", "INV"):
        return "INV"
    return name


def is_leaf_master(master):
    return bool(SEQUENTIAL.match(master)) or not master.endswith(("_R", "_L", "_SL")) or function_of(master) in ("TIEHI", "TIELO")


# RANDOM SIMULATION
# Each net gets the word of its values over WIDTH random patterns, from the same values at registers, macros and
# ports in every netlist. Nets with equal words are taken as equal; the proofs after the ECO settle it.
WIDTH = 4096
MASK = (1 << WIDTH) - 1


LIBERTY_TEXT = {}        # cell -> {pin: the Liberty function as written}


def read_liberty_functions(paths):
    import gzip
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(python, cell + "." + pin, "eval")
                    LIBERTY_TEXT.setdefault(cell, {})[pin] = python
    return functions


class Simulation:
    def __init__(self, netlist, functions, seed_values):
        self.netlist = netlist
        self.functions = functions
        self.values = seed_values
        self.memo = {}

    def leaf(self, key):
        if key not in self.values:
            self.values[key] = random_word()
        return self.values[key]

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        driver = netlist.driver.get(net)
        if driver is None:
            fail("net %s has no driver" % net)
        instance, pin = driver
        if instance == "":
            value = self.leaf(("port", net))
        else:
            master = netlist.cells[instance]
            function = function_of(master)
            if function == "TIEHI":
                value = MASK
            elif function == "TIELO":
                value = 0
            elif is_leaf_master(master):
                value = self.leaf(("leaf", instance, pin))
            else:
                code = self.functions.get(master, {}).get(pin)
                if code is None:
                    fail("no function for pin %s of %s" % (pin, master))
                inputs = {name: self.of(other) for name, other in netlist.pins[instance].items()
                          if netlist.direction(instance, name) != "output"}
                value = eval(code, {}, inputs) & MASK
        self.memo[net] = value
        return value


_random = __import__("random").Random(20261225)


def random_word():
    return _random.getrandbits(WIDTH)


def endpoints(netlist):
    """Register and macro inputs, clock and scan pins aside, and output ports."""
    for instance, master in netlist.cells.items():
        if not is_leaf_master(master) or function_of(master) in ("TIEHI", "TIELO"):
            continue
        for pin, net in netlist.pins[instance].items():
            if pin in CLOCK_PINS or pin in SCAN_PINS or netlist.direction(instance, pin) == "output":
                continue
            yield (instance, pin), net
    for port in netlist.outputs:
        yield ("", port), port


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist that the layout was built from")
    parser.add_argument("--reference", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed layout")
    parser.add_argument("--lef", action="append", required=True, help="LEF of every master, cells and macros")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of every cell, for functions")
    parser.add_argument("--prefix", default="eco1", help="prefix of new gate and net names")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--keep-base", action="store_true",
                        help="a metal-only change: no base gate is removed, the rewired ones are left in place")
    parser.add_argument("--module", help="also write the new gates as a module of their own, for mapping")
    parser.add_argument("--directed", action="store_true",
                        help="match rare nets of the changed cones by a second, directed set of patterns")
    parser.add_argument("--least-ones", type=int, default=64,
                        help="ones and zeros that a net's random word needs before it may stand for another")
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    base = Netlist(args.base, directions)
    reference = Netlist(args.reference, directions)
    layout = Netlist(args.layout, directions)
    removed = sorted(set(i for i in base.cells if is_leaf_master(base.cells[i])) - set(reference.cells))
    if removed:
        fail("registers or macros that the change removes are not handled: %s" % ", ".join(removed[:5]))
    functions = read_liberty_functions(args.liberty)
    values = {}
    base_simulation = Simulation(base, functions, values)
    reference_simulation = Simulation(reference, functions, values)
    layout_simulation = Simulation(layout, functions, values)

    # CHANGED ENDPOINTS
    base_endpoints = dict(endpoints(base))
    changed = []
    new_registers = []
    for (instance, pin), net in sorted(endpoints(reference)):
        if instance and instance not in base.cells:
            if instance not in new_registers:
                new_registers.append(instance)
            changed.append((instance, pin, net))
            continue
        old = base_endpoints.get((instance, pin))
        if old is None:
            fail("endpoint %s/%s is new but its instance is not" % (instance, pin))
        if base_simulation.of(old) != reference_simulation.of(net):
            changed.append((instance, pin, net))
    # A new register is placed as the scan flop of its drive and threshold, as the layout's scan swap does.
    scan_masters = {}
    for instance in new_registers:
        master = reference.cells[instance]
        match = re.match(r"^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$", master)
        scan_master = match and "SDF%sx%s_ASAP7_75t_%s" % match.groups()
        if not scan_master or scan_master not in directions:
            fail("new register %s is a %s, which has no scan flop" % (instance, master))
        scan_masters[master] = scan_master
    for instance, pin, _ in changed:
        if instance and instance not in new_registers and instance not in layout.cells:
            fail("changed register %s is not in the layout" % instance)

    # DIRECTED PATTERNS
    # A wide decode (a register address and a write) is almost never true under random values, so it cannot be
    # matched. A second set of patterns makes each rare net of the changed cones true in turn, by choosing inputs
    # that give each gate the wanted output back to registers and ports, and a net is then known by both words.
    directed_values = {}
    reference_directed = layout_directed = None
    if args.directed:
        chooser = __import__("random").Random(20261226)
        cone, frontier = set(), [net for _, _, net in changed]
        while frontier:
            current = frontier.pop()
            if current in cone:
                continue
            cone.add(current)
            driver = reference.driver.get(current)
            if driver and driver[0] and not is_leaf_master(reference.cells[driver[0]]):
                instance = driver[0]
                frontier += [n for p, n in reference.pins[instance].items() if reference.direction(instance, p) != "output"]
        rare = sorted(n for n in cone if bin(reference_simulation.of(n)).count("1") < args.least_ones)

        def justify(net, value, assignment, budget):
            if budget[0] <= 0:
                return False
            budget[0] -= 1
            driver = reference.driver.get(net)
            if driver is None:
                return False
            instance, pin = driver
            key = None
            if instance == "":
                key = ("port", net)
            elif is_leaf_master(reference.cells[instance]):
                function = function_of(reference.cells[instance])
                if function in ("TIEHI", "TIELO"):
                    return value == (function == "TIEHI")
                key = ("leaf", instance, pin)
            if key is not None:
                if key in assignment:
                    return assignment[key] == value
                assignment[key] = value
                return True
            master = reference.cells[instance]
            code = functions[master][pin]
            inputs = [(p, n) for p, n in sorted(reference.pins[instance].items())
                      if reference.direction(instance, p) != "output"]
            combos = list(itertools.product((0, 1), repeat=len(inputs)))
            chooser.shuffle(combos)
            for combo in combos:
                if eval(code, {}, {p: b for (p, _), b in zip(inputs, combo)}) & 1 != value:
                    continue
                trial = dict(assignment)
                if all(justify(n, b, trial, budget) for (_, n), b in zip(inputs, combo)):
                    assignment.clear()
                    assignment.update(trial)
                    return True
            return False

        patterns = []
        for index in range(WIDTH if rare else 0):
            target = rare[index % len(rare)]
            assignment = {}
            for _ in range(8):
                assignment = {}
                if justify(target, 1, assignment, [2000]):
                    break
                assignment = {}
            patterns.append(assignment)
        keys = sorted({key for assignment in patterns for key in assignment})
        for key in keys:
            word = random_word()
            for index, assignment in enumerate(patterns):
                if key in assignment:
                    word = (word & ~(1 << index)) | (assignment[key] << index)
            directed_values[key] = word
        reference_directed = Simulation(reference, functions, directed_values)
        layout_directed = Simulation(layout, functions, directed_values)
        made = sum(1 for n in rare if reference_directed.of(n))
        print("eco cones: %d rare nets in the changed cones, %d of them made true by directed patterns" % (len(rare), made))

    def reference_key(net):
        if reference_directed is None:
            return reference_simulation.of(net)
        return (reference_simulation.of(net), reference_directed.of(net))

    # SIGNALS THAT THE LAYOUT ALREADY HAS
    # Only words with enough ones and zeros count, since a rare function (a wide decode) can match another by chance.
    existing = {}
    for net in sorted(layout.driver):
        word = layout_simulation.of(net)
        ones = bin(word).count("1")
        if layout_directed is not None:
            second = layout_directed.of(net)
            ones += min(bin(second).count("1"), WIDTH - bin(second).count("1"))
            word = (word, second)
        if args.least_ones <= ones <= (WIDTH if layout_directed is None else 2 * WIDTH) - args.least_ones:
            existing.setdefault(word, net)

    # CONE COPY
    edits = []
    new_gates = []
    new_nets = []
    anchors = defaultdict(int)
    realized = {}

    def layout_net(instance, pin):
        net = layout.pins.get(instance, {}).get(pin)
        if net is None:
            fail("the layout has no net on %s/%s" % (instance, pin))
        return net

    def new_net(name):
        new_nets.append(name)
        edits.append(("net", name))
        return name

    def realize(net):
        if net in realized:
            return realized[net]
        driver = reference.driver.get(net)
        if driver is None:
            fail("reference net %s has no driver" % net)
        instance, pin = driver
        if instance == "":
            # An input port's own net carries only its port buffer in the layout: take the buffer's output.
            loads = layout.loads.get(net, [])
            buffers = [i for i, _ in loads if function_of(layout.cells[i]) == "BUF"]
            if len(loads) == 1 and buffers:
                result = layout_net(buffers[0], "Y")
            else:
                result = net
            anchors["port"] += 1
        elif is_leaf_master(reference.cells[instance]):
            if instance in new_registers:
                result = realize_register_output(instance, pin)
            elif function_of(reference.cells[instance]) in ("TIEHI", "TIELO"):
                result = realize_gate(instance, pin)
            else:
                result = layout_net(instance, pin)
                anchors["register or macro"] += 1
        else:
            held = existing.get(reference_key(net))
            if held is not None:
                result = held
                anchors["layout net"] += 1
            else:
                result = realize_gate(instance, pin)
        realized[net] = result
        return result

    def realize_register_output(instance, pin):
        key = (instance, pin)
        if key not in register_outputs:
            register_outputs[key] = new_net("%s_%s_%d" % (args.prefix, "q", len(register_outputs)))
        return register_outputs[key]

    register_outputs = {}

    gates = {}
    gates_by_name = {}

    def realize_gate(instance, pin):
        if instance in gates:
            name, outputs = gates[instance]
        else:
            name = "%s_g%d" % (args.prefix, len(new_gates))
            new_gates.append(name)
            gates_by_name[name] = reference.cells[instance]
            outputs = {}
            gates[instance] = (name, outputs)
            edits.append(("cell", name, reference.cells[instance], instance))
            for other_pin, other_net in sorted(reference.pins[instance].items()):
                if reference.direction(instance, other_pin) != "output":
                    edits.append(("connect", name, other_pin, realize(other_net)))
        if pin not in outputs:
            outputs[pin] = new_net("%s_n%d" % (args.prefix, len(new_nets)))
            edits.append(("connect", name, pin, outputs[pin]))
        return outputs[pin]

    for instance in new_registers:
        master = scan_masters[reference.cells[instance]]
        edits.append(("register", instance, master))
    for instance in new_registers:
        for pin, net in sorted(reference.pins[instance].items()):
            if reference.direction(instance, pin) == "output":
                edits.append(("connect", instance, pin, realize_register_output(instance, pin)))
    # BASE TERMS
    # In a metal-only change the old logic of a changed register input stays. Where the new function is the old
    # one joined with a single net of the reference (an OR or an AND), only that net's cone is new, and one gate
    # joins it to the old net.
    def cone_size(net, limit=400):
        seen, frontier = set(), [net]
        while frontier and len(seen) < limit:
            current = frontier.pop()
            if current in seen:
                continue
            driver = reference.driver.get(current)
            if driver is None or driver[0] == "" or is_leaf_master(reference.cells[driver[0]]):
                continue
            if current != net and existing.get(reference_key(current)) is not None:
                continue
            seen.add(current)
            instance = driver[0]
            frontier += [n for p, n in reference.pins[instance].items() if reference.direction(instance, p) != "output"]
        return len(seen)

    def base_term(net, old):
        """Nets of the reference whose AND, joined to the old input by an OR, gives the new function."""
        target = reference_simulation.of(net)
        before = layout_simulation.of(old)
        needed = target & ~before
        if before & ~target or not needed:
            return None
        candidates, frontier, seen = [], [net], set()
        while frontier and len(seen) < 4000:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            value = reference_simulation.of(current)
            for inverted, word in ((False, value), (True, ~value & MASK)):
                if word & needed == needed and word != target:
                    candidates.append((cone_size(current) + inverted, (current, inverted), word))
            driver = reference.driver.get(current)
            if driver is None or driver[0] == "" or is_leaf_master(reference.cells[driver[0]]):
                continue
            instance = driver[0]
            frontier += [n for p, n in reference.pins[instance].items() if reference.direction(instance, p) != "output"]
        candidates = sorted(candidates)[:40]
        best = None
        for count in (1, 2, 3):
            for group in itertools.combinations(candidates, count):
                value = MASK
                for _, _, part in group:
                    value &= part
                if before | value == target:
                    size = sum(g[0] for g in group) + count
                    if best is None or size < best[0]:
                        best = (size, [g[1] for g in group])
            if best is not None:
                return best[1]
        return None

    def new_gate(kind, inputs):
        name = "%s_g%d" % (args.prefix, len(new_gates))
        new_gates.append(name)
        gates_by_name[name] = kind
        edits.append(("cell", name, kind, "the old input joined with the new term"))
        for pin, net in zip("ABC", inputs):
            edits.append(("connect", name, pin, net))
        output = new_net("%s_n%d" % (args.prefix, len(new_nets)))
        edits.append(("connect", name, "Y", output))
        return output

    def realize_joined(old, terms):
        parts = [new_gate("INVx1_ASAP7_75t_R", [realize(term)]) if inverted else realize(term)
                 for term, inverted in terms]
        if len(parts) > 1:
            parts = [new_gate({2: "AND2x2_ASAP7_75t_R", 3: "AND3x1_ASAP7_75t_R"}[len(parts)], parts)]
        anchors["base term"] += 1
        return new_gate("OR2x2_ASAP7_75t_R", [old, parts[0]])

    rewired = []
    for instance, pin, net in changed:
        if instance in new_registers:
            if pin in CLOCK_PINS:
                continue
            edits.append(("connect", instance, pin, realize(net)))
        elif instance:
            old = layout_net(instance, pin)
            edits.append(("disconnect", instance, pin))
            terms = base_term(net, old) if args.keep_base else None
            if terms is not None:
                target = realize_joined(old, terms)
                realized[net] = target
            else:
                target = realize(net)
            edits.append(("connect", instance, pin, target))
            rewired.append((instance, pin, old))
        else:
            fail("output port %s changes, which is not handled" % net)

    # DEAD GATES
    # Base gates whose every load was rewired away are removed, back to registers, macros and ports.
    removed_loads = defaultdict(int)
    for instance, pin, old in rewired:
        removed_loads[old] += 1
    swept = []
    kept_nets = set(v for e in edits if e[0] == "connect" for v in [e[3]])
    queue = list(removed_loads)
    while queue:
        net = queue.pop()
        if net in kept_nets or net in layout.outputs:
            continue
        if len(layout.loads.get(net, [])) > removed_loads[net]:
            continue
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "" or is_leaf_master(layout.cells[driver[0]]):
            continue
        instance = driver[0]
        if instance in swept:
            continue
        swept.append(instance)
        for pin, other in layout.pins[instance].items():
            if layout.direction(instance, pin) != "output":
                removed_loads[other] += 1
                queue.append(other)
    if args.keep_base:
        swept = []
    for instance in swept:
        edits.append(("remove", instance))

    # PATCH MODULE
    # The new gates as continuous assignments of their cells' functions, between the nets that the layout already
    # has (inputs) and the nets that registers and rewired pins take (outputs), for a mapping of their own.
    patch = None
    if args.module:
        gate_outputs = {}
        gate_inputs = {}
        for edit in edits:
            if edit[0] == "connect" and edit[1] in gates_by_name:
                if directions[gates_by_name[edit[1]]].get(edit[2]) == "output":
                    gate_outputs[edit[3]] = (edit[1], edit[2])
                else:
                    gate_inputs.setdefault(edit[1], {})[edit[2]] = edit[3]
        taken = set()
        for edit in edits:
            if edit[0] == "connect" and edit[1] not in gates_by_name:
                taken.add(edit[3])
        outputs = sorted(n for n in gate_outputs if n in taken)
        inputs = sorted(set(n for pins in gate_inputs.values() for n in pins.values()) - set(gate_outputs))
        names = {}
        for index, net in enumerate(inputs):
            names[net] = "in_%d" % index
        for index, net in enumerate(outputs):
            names[net] = "out_%d" % index
        for net in sorted(gate_outputs):
            names.setdefault(net, "w_%d" % len(names))
        lines = ["module %s (%s);" % (os.path.splitext(os.path.basename(args.module))[0],
                                      ", ".join(names[n] for n in inputs + outputs))]
        lines += ["  input %s;" % names[n] for n in inputs]
        lines += ["  output %s;" % names[n] for n in outputs]
        lines += ["  wire %s;" % names[n] for n in sorted(gate_outputs) if n not in outputs]
        for net in sorted(gate_outputs):
            gate, pin = gate_outputs[net]
            master = gates_by_name[gate]
            text = LIBERTY_TEXT.get(master, {}).get(pin)
            if text is None:
                fail("no function for pin %s of %s" % (pin, master))
            pins = gate_inputs.get(gate, {})
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: names[pins[m.group(1)]], text)
            lines.append("  assign %s = %s;  // %s %s" % (names[net], expression, gate, master))
        lines.append("endmodule")
        with open(args.module, "w") as handle:
            handle.write("// Generated by scripts/eco_cones.py. Do not edit.\n" + "\n".join(lines) + "\n")
        patch = {"inputs": {names[n]: n for n in inputs}, "outputs": {names[n]: n for n in outputs}}

    # OUTPUT
    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py from %s and %s on %s. Do not edit.\n"
                     % (args.reference, args.base, args.layout))
        for edit in edits:
            kind = edit[0]
            if kind == "register":
                handle.write("eco_register {%s} %s\n" % (edit[1], edit[2]))
            elif kind == "cell":
                handle.write("eco_cell %s %s   ;# %s\n" % (edit[1], edit[2], edit[3]))
            elif kind == "net":
                handle.write("eco_net %s\n" % edit[1])
            elif kind == "connect":
                handle.write("eco_connect {%s} %s {%s}\n" % (edit[1], edit[2], edit[3]))
            elif kind == "disconnect":
                handle.write("eco_disconnect {%s} %s\n" % (edit[1], edit[2]))
            elif kind == "remove":
                handle.write("eco_remove {%s}\n" % edit[1])
    summary = {
        "changed_endpoints": ["%s/%s" % (i, p) if i else p for i, p, _ in changed],
        "new_registers": new_registers,
        "new_gates": len(new_gates),
        "new_nets": len(new_nets),
        "rewired": ["%s/%s" % (i, p) for i, p, _ in rewired],
        "swept": swept,
        "anchors": dict(anchors),
        "registers": {instance: {"master": scan_masters[reference.cells[instance]],
                                 "pins": {pin: (register_outputs.get((instance, pin)) or realized.get(net, net))
                                          for pin, net in sorted(reference.pins[instance].items())}}
                      for instance in new_registers},
        "rewired_to": {"%s/%s" % (i, p): realized[n] for i, p, n in changed if i and i not in new_registers},
        "patch": patch,
    }
    json.dump(summary, open(args.summary, "w"), indent=2)
    print("eco cones: %d changed endpoints, %d new registers, %d new gates, %d rewired pins, %d swept gates"
          % (len(changed), len(new_registers), len(new_gates), len(rewired), len(swept)))


if __name__ == "__main__":
    main()
