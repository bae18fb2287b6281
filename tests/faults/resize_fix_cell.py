#!/usr/bin/env python3
"""Deliberate test bug: one cell of the spare layout takes a larger size in
the metal-only change's final DEF, as a timing repair would do."""

import re
import sys

DEF = "build/esm_status_saturated/final.def"
CELL = "_47051_"
SIZES = {"OA332x1_ASAP7_75t_R": "OA332x2_ASAP7_75t_R"}

with open(DEF) as handle:
    text = handle.read()

pattern = re.compile(r"^(\s*- " + re.escape(CELL) + r" )(\S+)( \+ PLACED )", re.M)
found = pattern.findall(text)
if len(found) != 1 or found[0][1] not in SIZES:
    sys.exit(f"{DEF}: {CELL} is not placed once as one of {', '.join(SIZES)}")
text = pattern.sub(lambda match: match.group(1) + SIZES[match.group(2)] + match.group(3), text)
with open(DEF, "w") as handle:
    handle.write(text)
print(f"{CELL} resized from {found[0][1]} to {SIZES[found[0][1]]}")
