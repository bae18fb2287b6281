#!/usr/bin/env python3
"""Deliberate test bug: one scan flop of the final netlist takes its scan
input from the flop two places up its chain, so that the chain skips a flop."""

import re
import sys

NETLIST = "build/esm/final.v"

with open(NETLIST) as handle:
    text = handle.read()

flops = {}
for match in re.finditer(r"^\s*SDF\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
    flops[match.group(1)] = (pins, match.span(2))
by_output = {pins["QN"]: name for name, (pins, _) in flops.items() if "QN" in pins}

# the first flop whose chain runs flop to flop, without a buffer, for two links
for name, (pins, span) in flops.items():
    previous = by_output.get(pins.get("SI"))
    if previous and by_output.get(flops[previous][0].get("SI")):
        bypass = flops[previous][0]["SI"]
        break
else:
    sys.exit("no scan flop follows two others directly")

body = text[span[0]:span[1]]
damaged = re.sub(r"\.SI\([^()]*\)", f".SI({bypass})", body)
with open(NETLIST, "w") as handle:
    handle.write(text[:span[0]] + damaged + text[span[1]:])
print(f"{name} now takes SI from {bypass}, past {previous}")
