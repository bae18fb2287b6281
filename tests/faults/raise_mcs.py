#!/usr/bin/env python3
"""Deliberate test bug: the MCS SRAM of the final DEF stands against the north
edge of the core, as in the release's arrangement, instead of the speed
grade's place below it.
Usage: raise_mcs.py DEF"""

import os
import re
import sys

DEF = sys.argv[1]
LEF = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/fakeram7_64x28.lef")

with open(DEF) as handle:
    text = handle.read()

units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
rows = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ \d+ (\d+) ", text, re.M)})
core_top = 2 * rows[-1] - rows[-2]
mcs_height = round(float(re.search(r"SIZE \S+ BY (\S+) ;", open(LEF).read()).group(1)) * units)
pattern = re.compile(r"^(\s*- u_mcs_store\\/u_sram\\/u_macro \S+ \+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)( \))", re.M)
text, count = pattern.subn(lambda match: f"{match.group(1)}{core_top - mcs_height}{match.group(3)}", text)
if count != 1:
    sys.exit(f"{DEF}: the MCS SRAM stands {count} times")
with open(DEF, "w") as handle:
    handle.write(text)
print(f"u_mcs_store/u_sram/u_macro moved to the north edge (y = {(core_top - mcs_height) / units} um)")
