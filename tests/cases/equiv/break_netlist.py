#!/usr/bin/env python3

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: break_netlist.py NETLIST BROKEN_NETLIST")
with open(sys.argv[1]) as handle:
    text = handle.read()
broken, count = re.subn(r"\bAND2x2_ASAP7_75t_(R|L|SL)\b", r"OR2x2_ASAP7_75t_\1", text, count=1)
if count != 1:
    sys.exit("break_netlist.py: no AND2x2 gate in %s" % sys.argv[1])
with open(sys.argv[2], "w") as handle:
    handle.write(broken)
