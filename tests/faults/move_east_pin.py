#!/usr/bin/env python3
"""Deliberate test bug: one east stream pin of the abstract LEF is moved up by
one routing track of its layer, so that it no longer faces its west twin.
Usage: move_east_pin.py [LEF]   (default build/esm/views/esm.lef)"""

import os
import re
import sys

LEF = sys.argv[1] if len(sys.argv) > 1 else "build/esm/views/esm.lef"
PIN = "ing_out_data[5]"
TECH = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef/asap7_tech_1x_201209.lef")

pitches = {}
with open(TECH) as handle:
    for layer in re.split(r"^LAYER ", handle.read(), flags=re.M)[1:]:
        pitch = re.search(r"^\s*PITCH ([\d.]+)", layer, re.M)
        if pitch:
            pitches[layer.split()[0]] = float(pitch.group(1))
with open(LEF) as handle:
    text = handle.read()

block = re.search(rf"^\s*PIN {re.escape(PIN)}\n(.*?)^\s*END {re.escape(PIN)}\n", text, re.S | re.M)
if not block:
    sys.exit(f"{LEF}: no pin {PIN}")
layer = re.search(r"LAYER (\w+) ;", block.group(1)).group(1)
pitch = pitches[layer]


def moved(match):
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    return f"RECT  {x0:g} {y0 + pitch:.3f} {x1:g} {y1 + pitch:.3f} ;"


body, count = re.subn(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", moved, block.group(1))
if count != 1:
    sys.exit(f"{PIN} has {count} shapes, not one")
with open(LEF, "w") as handle:
    handle.write(text[:block.start(1)] + body + text[block.end(1):])
print(f"{PIN} moved up by one {layer} track, {pitch} um")
