#!/usr/bin/env python3
"""Writes a copy of a DEF with spare clusters or spare types removed, or one spare input left floating."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="source", required=True)
parser.add_argument("--drop-cluster", action="append", default=[], help="cluster whose cells are taken out")
parser.add_argument("--drop-master", action="append", default=[], help="master whose spares are taken out")
parser.add_argument("--float", help="INSTANCE/PIN taken off its net")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.source).read()
dropped = set()
for match in re.finditer(r"^\s*- (spare_\S+) (\S+) ", text, re.M):
    name, master = match.groups()
    if any(name.startswith("spare_%s_" % c) for c in args.drop_cluster) or master in args.drop_master:
        dropped.add(name)
if (args.drop_cluster or args.drop_master) and not dropped:
    raise SystemExit("damage: no spare matches")
if dropped:
    pattern = re.compile(r"^\s*- (spare_\S+) \S+.*?;\n", re.M | re.S)
    text = pattern.sub(lambda m: "" if m.group(1) in dropped else m.group(0), text)
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: "COMPONENTS %d ;" % (int(m.group(1)) - len(dropped)), text,
                  flags=re.M)
    text = re.sub(r" \( (spare_\S+) \S+ \)", lambda m: "" if m.group(1) in dropped else m.group(0), text)
if args.float:
    instance, pin = args.float.split("/")
    connection = " ( %s %s )" % (instance, pin)
    if connection not in text:
        raise SystemExit("damage: no connection %s" % args.float)
    text = text.replace(connection, "", 1)
open(args.out, "w").write(text)
