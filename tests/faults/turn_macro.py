#!/usr/bin/env python3
"""Deliberate test bug: the MCS SRAM of the final DEF stands in R0 (N) instead
of the plan's MX (FS), at the same place.
Usage: turn_macro.py [DEF]   (default build/esm/final.def)"""

import re
import sys

DEF = sys.argv[1] if len(sys.argv) > 1 else "build/esm/final.def"

with open(DEF) as handle:
    text = handle.read()

pattern = re.compile(r"^(\s*- u_mcs_store\\/u_sram\\/u_macro \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )FS( )", re.M)
text, count = pattern.subn(r"\1N\2", text)
if count != 1:
    sys.exit(f"{DEF}: the MCS SRAM stands {count} times in FS")
with open(DEF, "w") as handle:
    handle.write(text)
print("u_mcs_store/u_sram/u_macro turned from FS to N")
