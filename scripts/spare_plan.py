#!/usr/bin/env python3
"""Writes a level's spare-cell plan from a placed DEF of the same floorplan."""

import argparse
import re
import sys
from collections import defaultdict

# CLUSTER
# Two flops of the cluster's clock, the commonest small gates, two buffers for
# repeaters and hold delay, and one tie cell of each kind for the inputs.
CLUSTER = [
    "SDFHx1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_R",
    "INVx1_ASAP7_75t_R", "INVx1_ASAP7_75t_R",
    "NAND2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R",
    "AOI21x1_ASAP7_75t_R", "OAI21x1_ASAP7_75t_R", "AOI22x1_ASAP7_75t_R",
    "XOR2x1_ASAP7_75t_R",
    "BUFx2_ASAP7_75t_R", "BUFx4_ASAP7_75t_R",
    "TIEHIx1_ASAP7_75t_R", "TIELOx1_ASAP7_75t_R",
]

# EXTRA CLUSTERS
# Beside the logic where the block's changes have landed, and beside the logic
# of the other clocks: name pattern, clusters, clock, label.
EXTRA = {
    "dpd_tile": [
        (r"^u_control/u_registers/(flags|response_rdata)", 4, "clk_dsp", "register_bank"),
        (r"^u_summer/word_pair_clipped", 4, "clk_dsp", "summer_output"),
        (r"^u_control/u_ahb_slave/", 1, "clk_fab", "ahb_slave"),
        (r"^u_obs_capture/", 1, "clk_obs", "observation_capture"),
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
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section.group(1), re.S | re.M):
        net = unescape(match.group(1))
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
            if pin == "CLK":
                clocks[unescape(instance)] = net
    return cells, clocks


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
    parser.add_argument("--clusters", type=int, required=True, help="clusters in all")
    parser.add_argument("--clock", required=True, help="clock of clusters in regions without flops")
    parser.add_argument("--bin", type=float, default=24.0, help="region size, um")
    parser.add_argument("--source", required=True, help="what the placed DEF is, for the file's first line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    missing = [m for m in CLUSTER if m not in sizes]
    if missing:
        fail("no LEF size for %s" % ", ".join(missing))
    cells, clocks = read_def(args.placed, sizes)
    logic = {n: c for n, c in cells.items() if not SKIPPED.match(c[0]) and c[3] < 50.0}
    if not logic:
        fail("no placed standard cells in %s" % args.placed)

    # EXTRA CLUSTERS
    clusters = []
    for pattern, count, clock, label in EXTRA[args.design]:
        members = [(n,) + logic[n][1:] for n in sorted(logic) if re.match(pattern, n)]
        if clock != args.clock:
            members = [m for m in members if clocks.get(m[0]) == clock] or members
        if len(members) < count:
            fail("group %s has %d cells for %d clusters" % (label, len(members), count))
        for index, part in enumerate(split_by_location(members, count)):
            x, y = centroid(part)
            clusters.append(("%s_%d" % (label, index), x, y, clock, label))
    base = args.clusters - len(clusters)
    if base < 1:
        fail("%d clusters leave none for the regions" % args.clusters)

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
            clusters.append(("region_%d_%d_%d" % (key[0], key[1], index), x, y, clock, "area"))

    # PLAN
    area = sum(sizes[m][0] * sizes[m][1] for m in CLUSTER)
    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/spare_plan.py from %s. Do not edit.\n" % args.source)
        handle.write("# %d clusters of %.4f um2, %.3f um2 in all; positions in um\n"
                     % (len(clusters), area, area * len(clusters)))
        handle.write("cells %s\n" % " ".join(CLUSTER))
        for name, x, y, clock, label in clusters:
            handle.write("cluster %s %.3f %.3f %s %s\n" % (name, x, y, clock, label))
    print("spare plan %s: %d clusters (%d by area), %.3f um2" % (args.design, len(clusters), base,
                                                                  area * len(clusters)))


if __name__ == "__main__":
    main()
