#!/usr/bin/env python3
"""Deliberate test bug: the MCS SRAM of the final DEF is raised by the speed
grade's MCS_TOP_GAP (flow/grade.mk), back to the north edge of the core as
in the release's arrangement.
Usage: raise_mcs.py DEF"""

import re
import sys

DEF = sys.argv[1]

gap = float(re.search(r"^export MCS_TOP_GAP = (\S+)", open("flow/grade.mk").read(), re.M).group(1))
with open(DEF) as handle:
    text = handle.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
pattern = re.compile(r"^(\s*- u_mcs_store\\/u_sram\\/u_macro \S+ \+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)( \))", re.M)
text, count = pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + round(gap * units)}{match.group(3)}", text)
if count != 1:
    sys.exit(f"{DEF}: the MCS SRAM stands {count} times")
with open(DEF, "w") as handle:
    handle.write(text)
print(f"u_mcs_store/u_sram/u_macro raised by {gap} um")
