#!/usr/bin/env python3
"""Deliberate test bug: the hand-off SDC of scan shift loses its statement of
the clock gates' test pins, so that they are held at 1 by the port case
values alone, as in the files handed over up to release 1.0."""

import re
import sys

SDC = "build/esm/views/esm_shift.sdc"

with open(SDC) as handle:
    text = handle.read()

text = re.sub(r"^(?:# .*\n)+(?=set_case_analysis rising )", "", text, flags=re.M)
text, count = re.subn(r"^set_case_analysis rising .*\n", "", text, flags=re.M)
if not count:
    sys.exit(f"{SDC}: no rising case value on the clock gates' test pins")
with open(SDC, "w") as handle:
    handle.write(text)
print(f"{SDC}: the clock gates' test pins left to the port case values")
