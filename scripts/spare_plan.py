#!/usr/bin/env python3
"""Writes a level's spare-cell plan from a placed DEF of the same floorplan."""

import argparse
import re
import sys
from collections import defaultdict

# CLUSTERS
# A cluster holds two flops of its clock, the commonest small gates, two
# buffers for repeaters and hold delay, and one tie cell of each kind. Beside
# the register bank, where a change to the registers' decode and flags needs
# many small gates, a logic cluster holds three NAND2 and NOR2, four AOI21 and
# inverters and two OAI21 in place of one or two.
FLOPS = ["SDFHx1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_R"]
BUFFERS_AND_TIES = ["BUFx2_ASAP7_75t_R", "BUFx4_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R", "TIELOx1_ASAP7_75t_R"]
KINDS = {
    "standard": FLOPS + ["INVx1_ASAP7_75t_R"] * 2 + ["NAND2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R",
                "AOI21x1_ASAP7_75t_R", "OAI21x1_ASAP7_75t_R", "AOI22x1_ASAP7_75t_R", "XOR2x1_ASAP7_75t_R"]
                + BUFFERS_AND_TIES,
    "logic": FLOPS + ["INVx1_ASAP7_75t_R"] * 4 + ["NAND2x1_ASAP7_75t_R"] * 3 + ["NOR2x1_ASAP7_75t_R"] * 3
             + ["AOI21x1_ASAP7_75t_R"] * 4 + ["OAI21x1_ASAP7_75t_R"] * 2 + ["AOI22x1_ASAP7_75t_R", "XOR2x1_ASAP7_75t_R"]
             + BUFFERS_AND_TIES,
}

# EXTRA CLUSTERS
# Beside the logic where the block's changes have landed so far, and beside the
# logic of the other clocks: name pattern, clusters, clock, label, kind. A
# pattern that starts with < names the logic that feeds the matching register,
# two gates deep, here the saturation of the summer's output stage.
EXTRA = {
    "dpd_tile": [
        (r"^u_control/u_registers/(flags|response_rdata)", 6, "clk_dsp", "register_bank", "logic"),
        (r"^u_summer/word_pair_clipped", 2, "clk_dsp", "summer_output", "standard"),
        (r"<u_summer/word_pair_clipped\[3\]", 2, "clk_dsp", "summer_saturation", "standard"),
        (r"^u_control/u_ahb_slave/", 1, "clk_fab", "ahb_slave", "standard"),
        (r"^u_obs_capture/", 1, "clk_obs", "observation_capture", "standard"),
    ],
    "dpd_slice": [],
}
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP|TIE)")


def fail(message):
    print("spare plan: FAIL: " + message)
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail("%s has no COMPONENTS" % path)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.S | re.M):
        name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        if not place or master not in sizes:
            continue
        width, height = sizes[master]
        x = int(place.group(1)) / units + width / 2
        y = int(place.group(2)) / units + height / 2
        cells[name] = (master, x, y, width * height)
    clocks = {}
    pins = {}
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section.group(1), re.S | re.M):
        net = unescape(match.group(1))
        nets[net] = [(unescape(i), p) for i, p in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
        for instance, pin in nets[net]:
            pins[(instance, pin)] = net
            if pin == "CLK":
                clocks[instance] = net
    return cells, clocks, (pins, nets)


def fan_in(pattern, logic, connections, depth):
    """Cells that drive the D pins of the matching registers, so many gates deep."""
    pins, nets = connections
    found = set()
    frontier = [pins[(n, "D")] for n in sorted(logic) if re.match(pattern, n) and (n, "D") in pins]
    for _ in range(depth):
        following = []
        for net in frontier:
            for instance, pin in nets.get(net, []):
                if instance in logic and pin in ("Y", "CON", "SN") and instance not in found:
                    found.add(instance)
                    following += [pins[(instance, p)] for p in ("A", "B", "A1", "A2", "B1", "B2", "C", "D")
                                  if (instance, p) in pins]
        frontier = following
    return sorted(found)


def centroid(members):
    """The centre of cell area, moved onto the nearest member, so that it lies on the rows."""
    area = sum(m[3] for m in members)
    x = sum(m[1] * m[3] for m in members) / area
    y = sum(m[2] * m[3] for m in members) / area
    nearest = min(members, key=lambda m: ((m[1] - x) ** 2 + (m[2] - y) ** 2, m[0]))
    return nearest[1], nearest[2]


def split_by_location(members, parts):
    """Cuts a group into parts of equal area along its longer side."""
    if parts == 1:
        return [members]
    xs = [m[1] for m in members]
    ys = [m[2] for m in members]
    axis = 1 if max(xs) - min(xs) >= max(ys) - min(ys) else 2
    ordered = sorted(members, key=lambda m: m[axis])
    total = sum(m[3] for m in ordered)
    groups, current, area = [], [], 0.0
    for member in ordered:
        current.append(member)
        area += member[3]
        if area >= total * (len(groups) + 1) / parts and len(groups) < parts - 1:
            groups.append(current)
            current = []
    groups.append(current)
    return [g for g in groups if g]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, choices=sorted(EXTRA))
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF before the clock tree")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--area", type=float, required=True, help="spare area in all, um2")
    parser.add_argument("--clock", required=True, help="clock of clusters in regions without flops")
    parser.add_argument("--bin", type=float, default=24.0, help="region size, um")
    parser.add_argument("--source", required=True, help="what the placed DEF is, for the file's first line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    missing = sorted({m for cells in KINDS.values() for m in cells if m not in sizes})
    if missing:
        fail("no LEF size for %s" % ", ".join(missing))
    cells, clocks, connections = read_def(args.placed, sizes)
    logic = {n: c for n, c in cells.items() if not SKIPPED.match(c[0]) and c[3] < 50.0}
    if not logic:
        fail("no placed standard cells in %s" % args.placed)

    # EXTRA CLUSTERS
    clusters = []
    for pattern, count, clock, label, kind in EXTRA[args.design]:
        if pattern.startswith("<"):
            members = [(n,) + logic[n][1:] for n in fan_in(pattern[1:], logic, connections, 2)]
        else:
            members = [(n,) + logic[n][1:] for n in sorted(logic) if re.match(pattern, n)]
        if clock != args.clock:
            members = [m for m in members if clocks.get(m[0]) == clock] or members
        if len(members) < count:
            fail("group %s has %d cells for %d clusters" % (label, len(members), count))
        for index, part in enumerate(split_by_location(members, count)):
            x, y = centroid(part)
            clusters.append(("%s_%d" % (label, index), x, y, clock, label, kind))
    kind_area = {kind: sum(sizes[m][0] * sizes[m][1] for m in cells) for kind, cells in KINDS.items()}
    base = int((args.area - sum(kind_area[c[5]] for c in clusters)) // kind_area["standard"])
    if base < 1:
        fail("%.3f um2 leaves no cluster for the regions" % args.area)

    # REGIONS
    # Clusters go to regions in proportion to their standard-cell area, by
    # largest remainder, each at its region's centre of cell area.
    regions = defaultdict(list)
    for name in sorted(logic):
        master, x, y, area = logic[name]
        regions[(int(x // args.bin), int(y // args.bin))].append((name, x, y, area))
    total = sum(c[3] for c in logic.values())
    shares = []
    for key, members in regions.items():
        share = base * sum(m[3] for m in members) / total
        shares.append([int(share), share - int(share), key])
    left = base - sum(s[0] for s in shares)
    for entry in sorted(shares, key=lambda s: (-s[1], s[2]))[:left]:
        entry[0] += 1
    for count, _, key in sorted(shares, key=lambda s: s[2]):
        if count == 0:
            continue
        members = regions[key]
        for index, part in enumerate(split_by_location(members, count)):
            x, y = centroid(part)
            votes = defaultdict(float)
            for member in part:
                if member[0] in clocks:
                    votes[clocks[member[0]]] += member[3]
            clock = max(sorted(votes), key=lambda c: votes[c]) if votes else args.clock
            clusters.append(("region_%d_%d_%d" % (key[0], key[1], index), x, y, clock, "area", "standard"))

    # PLAN
    total_area = sum(kind_area[c[5]] for c in clusters)
    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/spare_plan.py from %s. Do not edit.\n" % args.source)
        handle.write("# %d clusters, %.3f um2 of %.3f um2; positions in um\n" % (len(clusters), total_area, args.area))
        for kind in sorted({c[5] for c in clusters}):
            handle.write("cells %s %s\n" % (kind, " ".join(KINDS[kind])))
        for name, x, y, clock, label, kind in clusters:
            handle.write("cluster %s %.3f %.3f %s %s %s\n" % (name, x, y, clock, label, kind))
    print("spare plan %s: %d clusters (%d by area), %.3f um2" % (args.design, len(clusters), base, total_area))


if __name__ == "__main__":
    main()
