#!/usr/bin/env python3
"""Deliberate test bug: a cell of the release that the ECO left alone stands
one site further east in the ECO's final DEF."""

import re
import sys

DEF = "build/esm_counter_clear/final.def"
CELL = "u_regs\\/cfg_users\\[0\\]$_DFFE_PP_"

with open(DEF) as handle:
    text = handle.read()

pattern = re.compile(r"^(\s*- " + re.escape(CELL) + r" \S+ \+ PLACED \( )(-?\d+)( -?\d+ \) )", re.M)
match = pattern.search(text)
if not match or len(pattern.findall(text)) != 1:
    sys.exit(f"{DEF}: {CELL} is not placed once")
text = pattern.sub(lambda found: found.group(1) + str(int(found.group(2)) + 54) + found.group(3), text)
with open(DEF, "w") as handle:
    handle.write(text)
print(f"{CELL} moved one site east")
