#!/usr/bin/env python3
"""Deliberate test bug: the first XOR2 gate of the final netlist becomes an
XNOR2, its output inverted, with the same pins and drive."""

import re
import sys

NETLIST = "build/esm/final.v"

with open(NETLIST) as handle:
    text = handle.read()

match = re.search(r"^(\s*)XOR2(xp5|x1|x2)_ASAP7_75t_(L|R|SL) (\S+)", text, re.M)
if not match:
    sys.exit(f"{NETLIST}: no XOR2 gate")
replacement = f"{match.group(1)}XNOR2{match.group(2)}_ASAP7_75t_{match.group(3)} {match.group(4)}"
with open(NETLIST, "w") as handle:
    handle.write(text[:match.start()] + replacement + text[match.end():])
print(f"{match.group(4)} is now XNOR2{match.group(2)}_ASAP7_75t_{match.group(3)}")
