#!/usr/bin/env python3
"""Gives each cell of a metal-only change an unused spare of its type near its pins, and writes the edits."""

import argparse
import json
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402
import check_floorplan  # noqa: E402

SPARE_PREFIX = check_floorplan.SPARE_PREFIX


def fail(message):
    print("eco spares: FAIL: " + message)
    sys.exit(1)


def read_mapped(path, directions):
    """The mapped module, with its feed-through assignments taken out as aliases."""
    text = open(path).read()
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        aliases[left.lstrip("\\")] = right.lstrip("\\")
    text = re.sub(r"^\s*assign\s+.*?;\s*$", "", text, flags=re.M)
    with tempfile.NamedTemporaryFile("w", suffix=".v", delete=False) as handle:
        handle.write(text)
    try:
        netlist = eco_cones.Netlist(handle.name, directions)
    finally:
        os.unlink(handle.name)
    return netlist, aliases


def assignment(costs):
    """The column for each row of a cost matrix, at the least total cost (rows no more than columns)."""
    rows, columns = len(costs), len(costs[0])
    if rows > columns:
        fail("%d cells for %d spares of one type" % (rows, columns))
    infinity = float("inf")
    u = [0.0] * (rows + 1)
    v = [0.0] * (columns + 1)
    match = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        match[0] = row
        column0 = 0
        least = [infinity] * (columns + 1)
        done = [False] * (columns + 1)
        while True:
            done[column0] = True
            row0 = match[column0]
            delta = infinity
            column1 = 0
            for column in range(1, columns + 1):
                if not done[column]:
                    current = costs[row0 - 1][column - 1] - u[row0] - v[column]
                    if current < least[column]:
                        least[column] = current
                        way[column] = column0
                    if least[column] < delta:
                        delta = least[column]
                        column1 = column
            for column in range(columns + 1):
                if done[column]:
                    u[match[column]] += delta
                    v[column] -= delta
                else:
                    least[column] -= delta
            column0 = column1
            if match[column0] == 0:
                break
        while True:
            column1 = way[column0]
            match[column0] = match[column1]
            column0 = column1
            if column0 == 0:
                break
    result = [0] * rows
    for column in range(1, columns + 1):
        if match[column]:
            result[match[column] - 1] = column - 1
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True, help="the derivation's summary, with the patch's ports")
    parser.add_argument("--mapped", required=True, help="the patch module mapped onto the spare types")
    parser.add_argument("--def", dest="layout", required=True, help="the base layout, spares included")
    parser.add_argument("--plan", required=True, help="the level's spare plan")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, required=True,
                        help="largest distance, um, from a cell's best place to its spare")
    parser.add_argument("--repeat", type=float, default=40.0,
                        help="distance, um, from a net's driver to its farthest new load, beyond which a spare buffer drives them")
    parser.add_argument("--slacks", help="setup slack, ps, at the driver of each layout net that the change reads")
    parser.add_argument("--critical-slack", type=float, default=300.0,
                        help="slack, ps, below which a net weighs more in the choice of spares")
    parser.add_argument("--critical-weight", type=float, default=8.0,
                        help="added weight of a net with no slack")
    parser.add_argument("--fanout", type=int, default=3, help="new loads that a base net takes without a repeater")
    parser.add_argument("--prefix", default="eco2")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    summary = json.load(open(args.summary))
    patch = summary.get("patch")
    if not patch:
        fail("the summary holds no patch module")
    directions = eco_cones.read_lef_directions(args.lef)
    mapped, aliases = read_mapped(args.mapped, directions)
    layout = check_floorplan.read_def(args.layout)
    components = layout["components"]
    kinds, clusters = check_floorplan.read_spare_plan(args.plan)
    types = {cell for cells in kinds.values() for cell in cells}
    cluster_clock = {c["name"]: c["clock"] for c in clusters}

    # SPARE POOL
    pool = {}
    for name, component in sorted(components.items()):
        if not name.startswith(SPARE_PREFIX) or component["master"].startswith("TIE"):
            continue
        cluster = next((c for c in sorted(cluster_clock, key=len, reverse=True)
                        if name.startswith(SPARE_PREFIX + c + "_")), None)
        if cluster is None:
            fail("%s is in no cluster of the plan" % name)
        kind = component["master"]
        if kind.startswith("SDF"):
            kind = "%s@%s" % (kind, cluster_clock[cluster])
        pool.setdefault(kind, []).append((name, component["x"], component["y"]))
    by_pin = {}
    drivers = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            by_pin[(inst, pin)] = net
            master = components.get(inst, {}).get("master")
            if master and directions.get(master, {}).get(pin) == "output":
                drivers[net] = inst
    for pin in layout["pins"].values():
        if pin["x"] is not None:
            drivers.setdefault(pin["net"], ("PIN", pin["x"], pin["y"]))

    def location(net):
        driver = drivers.get(net)
        if driver is None:
            return None
        if isinstance(driver, tuple):
            return driver[1], driver[2]
        return components[driver]["x"], components[driver]["y"]

    # ITEMS
    # The new registers and the mapped gates, each with its pins' nets in the derivation's names. A net of the
    # mapped module is a layout net (an input), a derivation net (an output) or a new net of its own.
    def patch_net(net):
        net = aliases.get(net, net)
        if net in patch["inputs"]:
            return patch["inputs"][net]
        if net in patch["outputs"]:
            return patch["outputs"][net]
        return "%s_m_%s" % (args.prefix, re.sub(r"\W", "_", net))

    for port in patch["outputs"]:
        if port in aliases and aliases[port] in patch["inputs"]:
            fail("output %s is fed straight from %s, which is not handled" % (port, aliases[port]))
    items = {}
    for register, entry in sorted(summary["registers"].items()):
        clock = entry["pins"].get("CLK")
        items[register] = {"kind": "%s@%s" % (entry["master"], clock), "pins": dict(entry["pins"]),
                           "register": True}
    for instance, master in sorted(mapped.cells.items()):
        if master not in types:
            fail("the mapping used %s, which is not a spare type" % master)
        items["%s/%s" % (args.prefix, instance)] = {
            "kind": master, "register": False,
            "pins": {pin: patch_net(net) for pin, net in mapped.pins[instance].items()}}

    # Nets that the layout already has are fixed points; the rewired pins' cells are too.
    points = {}
    for target, net in summary["rewired_to"].items():
        instance = target.rsplit("/", 1)[0]
        if instance in components:
            points.setdefault(net, []).append((components[instance]["x"], components[instance]["y"]))
    assigned = {}

    # CRITICAL NETS
    # A layout net whose driver has little setup slack weighs more in the wire that a spare costs, and so does
    # every new net behind it up to the next register, so that the cells on late paths stand close to their late
    # inputs and to each other.
    slacks = {}
    if args.slacks:
        for line in open(args.slacks):
            name, value = line.split()
            slacks[name] = float(value) if value not in ("INF", "-INF") else float("inf")
    weights = {}
    for net, slack in slacks.items():
        weights[net] = 1.0 + args.critical_weight * max(0.0, 1.0 - slack / args.critical_slack)
    for _ in range(len(items)):
        grown = False
        for key, item in items.items():
            if item["register"]:
                continue
            master = item["kind"].split("@")[0]
            inputs = [n for p, n in item["pins"].items() if p != "CLK" and directions.get(master, {}).get(p) == "input"]
            outputs = [n for p, n in item["pins"].items() if directions.get(master, {}).get(p) == "output"]
            weight = max([weights.get(n, 1.0) for n in inputs] or [1.0])
            for net in outputs:
                if weights.get(net, 1.0) < weight:
                    weights[net] = weight
                    grown = True
        if not grown:
            break

    def known_points(key):
        item = items[key]
        found = []
        for pin, net in item["pins"].items():
            if pin == "CLK":
                continue
            weight = weights.get(net, 1.0)
            where = location(net)
            if where:
                found.append(where + (weight,))
            found += [p + (weight,) for p in points.get(net, [])]
            for other, spare in assigned.items():
                if other != key and net in items[other]["pins"].values():
                    found.append(spare[1:] + (weight,))
        return found

    def best_place(found):
        """The box of median points, where a cell needs the least wire to its known pins."""
        xs = sorted(p[0] for p in found)
        ys = sorted(p[1] for p in found)
        count = len(found)
        return xs[(count - 1) // 2], ys[(count - 1) // 2], xs[count // 2], ys[count // 2]

    def wire(found, at_x, at_y):
        return sum((abs(p[0] - at_x) + abs(p[1] - at_y)) * p[2] for p in found)

    def detour(found, at_x, at_y):
        low_x, low_y, high_x, high_y = best_place(found)
        return max(low_x - at_x, 0, at_x - high_x) + max(low_y - at_y, 0, at_y - high_y)

    # FIRST PLACES
    # Each cell in turn, the one with the most placed neighbours first, takes the free spare of its type nearest
    # to its best place, the box of median points of its known pins.
    used = set()
    left = sorted(items)
    while left:
        key = sorted(left, key=lambda k: (-len(known_points(k)), k))[0]
        item = items[key]
        found = known_points(key)
        if not found:
            fail("%s has no placed neighbour to go by" % key)
        free = [s for s in pool.get(item["kind"], []) if s[0] not in used]
        if not free:
            fail("no free spare of type %s for %s" % (item["kind"], key))
        spare = min(free, key=lambda s: (detour(found, s[1], s[2]), s[0]))
        used.add(spare[0])
        assigned[key] = spare
        left.remove(key)

    # ASSIGNMENT
    # The first places go by order, so the cells of each type are given their spares again together, at the
    # least total wire to their pins, with the others where they stand, until nothing changes. Wire rather than
    # distance from the best place keeps a chain of new cells together, where each hop adds delay.
    for _ in range(12):
        changed = False
        for kind in sorted({item["kind"] for item in items.values()}):
            keys = sorted(k for k in items if items[k]["kind"] == kind)
            spares = pool[kind]
            costs = []
            for key in keys:
                found = known_points(key)
                costs.append([wire(found, s[1], s[2]) for s in spares])
            choice = assignment(costs)
            for key, column in zip(keys, choice):
                if assigned[key] != spares[column]:
                    assigned[key] = spares[column]
                    changed = True
        if not changed:
            break

    taken = []
    for key in sorted(items):
        found = known_points(key)
        low_x, low_y, high_x, high_y = best_place(found)
        x, y = (low_x + high_x) / 2, (low_y + high_y) / 2
        spare = assigned[key]
        distance = detour(found, spare[1], spare[2])
        if distance > args.reach:
            fail("%s (%s) needs a spare within %.0f um of its best place (%.1f, %.1f); the spare left to it, %s, "
                 "is %.1f um away" % (key, items[key]["kind"], args.reach, x, y, spare[0], distance))
        taken.append((key, items[key]["kind"], spare[0], distance, x, y))

    # REGISTER OUTPUTS
    # A taken spare flop keeps its output net, which its chain's next scan input already reads; the derivation's
    # name for the register's output becomes that net.
    renamed = {}
    for key, item in items.items():
        if item["register"]:
            for pin, net in item["pins"].items():
                if directions.get(components[assigned[key][0]]["master"], {}).get(pin) == "output":
                    existing = by_pin.get((assigned[key][0], pin))
                    if existing is None:
                        fail("spare flop %s has no net on %s" % (assigned[key][0], pin))
                    renamed[net] = existing

    def final_net(net):
        return renamed.get(net, net)

    # REPEATERS
    # A net whose new loads stand far from its driver takes a free spare buffer beside the driver, which drives
    # the new loads alone: a base net then keeps its own loads and timing, and a small spare drives no long wire.
    def driver_point(net):
        for key, item in items.items():
            spare = assigned[key]
            master = components[spare[0]]["master"]
            for pin, other in item["pins"].items():
                if final_net(other) == net and directions.get(master, {}).get(pin) == "output":
                    return spare[1], spare[2]
        return location(net)

    used = {spare[0] for spare in assigned.values()}
    loads = {}
    for key, item in items.items():
        master = components[assigned[key][0]]["master"]
        for pin, net in item["pins"].items():
            if pin != "CLK" and directions.get(master, {}).get(pin) == "input":
                loads.setdefault(final_net(net), []).append((key, pin, assigned[key][1], assigned[key][2]))
    rewired = {}
    for target, net in summary["rewired_to"].items():
        instance = target.rsplit("/", 1)[0]
        loads.setdefault(final_net(net), []).append(
            (None, target, components[instance]["x"], components[instance]["y"]))
    buffers = []
    for net in sorted(loads):
        source = driver_point(net)
        if source is None:
            continue
        far = max(abs(x - source[0]) + abs(y - source[1]) for _, _, x, y in loads[net])
        # A base net also gets one where more new loads would hang on its driver than a few.
        if far <= args.repeat and not (net in layout["nets"] and len(loads[net]) > args.fanout):
            continue
        free = [s for kind in ("BUFx4_ASAP7_75t_R", "BUFx2_ASAP7_75t_R") for s in pool.get(kind, []) if s[0] not in used]
        if not free:
            fail("no free spare buffer to drive net %s, whose new loads stand %.1f um from its driver" % (net, far))
        buffer = min(free, key=lambda s: (abs(s[1] - source[0]) + abs(s[2] - source[1]), s[0]))
        used.add(buffer[0])
        driven = "%s_r%d" % (args.prefix, len(buffers))
        buffers.append((buffer[0], net, driven, far))
        for key, pin, _, _ in loads[net]:
            if key is None:
                rewired[pin] = driven
            else:
                items[key]["pins"][pin] = driven
        taken.append(("repeater of " + net, components[buffer[0]]["master"], buffer[0], 0.0, source[0], source[1]))

    # EDITS
    new_nets = sorted({final_net(net) for item in items.values() for net in item["pins"].values()
                       if final_net(net) not in layout["nets"] and net != "clk_dsp"
                       and not re.match(r"^clk_", net)})
    lines = ["# Generated by scripts/eco_spares.py from %s and %s. Do not edit." % (args.summary, args.mapped)]
    new_nets = sorted(set(new_nets) | {driven for _, _, driven, _ in buffers})
    lines += ["spare_net {%s}" % net for net in new_nets]
    for buffer, net, driven, far in buffers:
        lines.append("spare_take {%s}   ;# repeater, new loads %.1f um away" % (buffer, far))
        lines.append("spare_connect {%s} A {%s}" % (buffer, net))
        lines.append("spare_connect {%s} Y {%s}" % (buffer, driven))
    for key in sorted(items):
        item = items[key]
        spare = assigned[key][0]
        lines.append("spare_take {%s}   ;# %s" % (spare, key))
        for pin, net in sorted(item["pins"].items()):
            direction = directions.get(components[spare]["master"], {}).get(pin)
            if pin == "CLK" or direction is None:
                continue
            if item["register"] and direction == "output":
                continue
            lines.append("spare_connect {%s} %s {%s}" % (spare, pin, final_net(net)))
    for target, net in sorted(summary["rewired_to"].items()):
        instance, pin = target.rsplit("/", 1)
        lines.append("eco_disconnect {%s} %s" % (instance, pin))
        lines.append("spare_connect {%s} %s {%s}" % (instance, pin, rewired.get(target, final_net(net))))
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # REPORT
    kinds = {}
    for _, kind, _, _, _, _ in taken:
        kinds[kind] = kinds.get(kind, 0) + 1
    with open(args.report, "w") as handle:
        handle.write("item kind spare distance_um best_x best_y\n")
        for key, kind, spare, distance, x, y in taken:
            handle.write("%s %s %s %.1f %.1f %.1f\n" % (key, kind, spare, distance, x, y))
    left_over = {kind: len(spares) - kinds.get(kind, 0) for kind, spares in sorted(pool.items())}
    print("eco spares: %d cells on spares (%d repeaters), %d new nets, %d rewired pins, largest distance %.1f um"
          % (len(taken), len(buffers), len(new_nets), len(summary["rewired_to"]), max(t[3] for t in taken)))
    print("eco spares: taken %s" % ", ".join("%s %d" % kv for kv in sorted(kinds.items())))
    print("eco spares: left %s" % ", ".join("%s %d" % kv for kv in left_over.items()))


if __name__ == "__main__":
    main()
