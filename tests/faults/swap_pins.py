#!/usr/bin/env python3
"""Deliberate test bug: two west stream pins of the abstract LEF change places,
so that the west edge no longer holds release 1.2's pin order.
Usage: swap_pins.py [LEF]   (default build/esm_wide/views/esm.lef)"""

import re
import sys

LEF = sys.argv[1] if len(sys.argv) > 1 else "build/esm_wide/views/esm.lef"
PINS = ("ing_in_data[3]", "ing_in_data[4]")

with open(LEF) as handle:
    text = handle.read()

blocks = []
for pin in PINS:
    block = re.search(rf"^\s*PIN {re.escape(pin)}\n(.*?)^\s*END {re.escape(pin)}\n", text, re.S | re.M)
    if not block:
        sys.exit(f"{LEF}: no pin {pin}")
    shapes = re.findall(r"(LAYER \w+ ;\s*RECT[^;]*;)", block.group(1))
    if len(shapes) != 1:
        sys.exit(f"{pin} has {len(shapes)} shapes, not one")
    blocks.append((block, shapes[0]))

# the later block first, so that the earlier one's offsets hold
for (block, shape), (_, other) in sorted(zip(blocks, reversed(blocks)), key=lambda item: -item[0][0].start(1)):
    body = block.group(1).replace(shape, other)
    text = text[:block.start(1)] + body + text[block.end(1):]
with open(LEF, "w") as handle:
    handle.write(text)
print(f"{PINS[0]} and {PINS[1]} swapped places")
