#!/usr/bin/env python3
"""Deliberate test bug: every third logic cell of the final DEF is swapped to
its SLVT twin, a third of the logic against the limit of a quarter. Fill and
tap cells keep their flavor.
Usage: swap_to_slvt.py [DEF]   (default build/esm/final.def)"""

import re
import sys

DEF = sys.argv[1] if len(sys.argv) > 1 else "build/esm/final.def"

with open(DEF) as handle:
    text = handle.read()

section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
logic = 0


def swap(match):
    global logic
    master = match.group(2)
    if re.match(r"(FILLER|TAPCELL|DECAP)", master):
        return match.group(0)
    logic += 1
    if logic % 3:
        return match.group(0)
    return f"{match.group(1)}{master}SL "


body = re.sub(r"^(\s*- \S+ )(\w+_ASAP7_75t_)(?:L|R) ", swap, section.group(1), flags=re.M)
with open(DEF, "w") as handle:
    handle.write(text[:section.start(1)] + body + text[section.end(1):])
print(f"{logic // 3} of {logic} logic cells swapped to SLVT")
