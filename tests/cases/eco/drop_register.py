#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--register", required=True, help="instance name of the register to leave out")
parser.add_argument("netlist")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.netlist).read()
pattern = re.compile(r"\n  \w+ \\%s\s+\(.*?\);" % re.escape(args.register), re.S)
text, count = pattern.subn("", text)
if count != 1:
    raise SystemExit("drop_register: %s found %d times" % (args.register, count))
open(args.out, "w").write(text)
