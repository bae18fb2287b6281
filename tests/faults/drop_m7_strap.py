#!/usr/bin/env python3
"""Deliberate test bug: the easternmost VDD strap on M7 is missing from the
final DEF, so the feed points of the configuration no longer match its
straps.
Usage: drop_m7_strap.py [DEF]   (default build/esm/final.def)"""

import re
import sys

DEF = sys.argv[1] if len(sys.argv) > 1 else "build/esm/final.def"

with open(DEF) as handle:
    text = handle.read()

straps = re.findall(r"NEW M7 544 \+ SHAPE STRIPE \( (\d+) \d+ \) \( \1 \d+ \)", text)
if not straps:
    sys.exit(f"{DEF}: no M7 straps")
east = max(straps, key=int)
pattern = re.compile(rf"^\s*NEW M7 544 \+ SHAPE STRIPE \( {east} \d+ \) \( {east} \d+ \)\n", re.M)
text, count = pattern.subn("", text)
if count != 1:
    sys.exit(f"{DEF}: the strap at x = {east} stands {count} times")
with open(DEF, "w") as handle:
    handle.write(text)
print(f"M7 strap at x = {int(east) / 1000:.3f} um taken out")
