#!/usr/bin/env python3
"""Writes a copy of a DEF with one spare cluster removed or one spare input left floating."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="source", required=True)
parser.add_argument("--drop-cluster", help="cluster whose cells are taken out")
parser.add_argument("--float", help="INSTANCE/PIN taken off its net")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.source).read()
if args.drop_cluster:
    prefix = "spare_%s_" % args.drop_cluster
    pattern = re.compile(r"^\s*- %s\S+ \S+.*?;\n" % re.escape(prefix), re.M | re.S)
    text, count = pattern.subn("", text)
    if count == 0:
        raise SystemExit("damage: no cell of cluster %s" % args.drop_cluster)
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: "COMPONENTS %d ;" % (int(m.group(1)) - count), text, flags=re.M)
    text = re.sub(r" \( %s\S+ \S+ \)" % re.escape(prefix), "", text)
if args.float:
    instance, pin = args.float.split("/")
    connection = " ( %s %s )" % (instance, pin)
    if connection not in text:
        raise SystemExit("damage: no connection %s" % args.float)
    text = text.replace(connection, "", 1)
open(args.out, "w").write(text)
