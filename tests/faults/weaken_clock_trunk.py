#!/usr/bin/env python3
"""Deliberate test bug: the buffers of the clk tree from the port down to its
first branch are swapped for the weakest buffer of the library, as a wrong
cell in an ECO would be."""

import re
import sys

DEF = "build/esm/final.def"
WEAK = "HB1xp67_ASAP7_75t_L"

with open(DEF) as handle:
    text = handle.read()

components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M))
nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
loads = {}
driven = {}
for statement in nets.group(1).split(";"):
    head = statement.split(" + ")[0]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    words = head.split()
    if len(words) < 2:
        continue
    name = words[1]
    for instance, pin in pins:
        if pin == "Y":
            driven[instance] = name
    loads[name] = [instance for instance, pin in pins if pin == "A" or instance == "PIN"]

# follow the trunk while each net feeds a single buffer, and take the first
# buffer that branches too
if "PIN" not in loads.get("clk", []):
    sys.exit("no net clk on the port clk")
net = "clk"
trunk = []
while True:
    buffers = [instance for instance in loads[net] if masters.get(instance, "").startswith("BUF")]
    if len(buffers) != 1:
        break
    trunk.append(buffers[0])
    net = driven[buffers[0]]
    if len([instance for instance in loads[net] if instance != "PIN"]) > 1:
        break
if not trunk:
    sys.exit("the clk port drives no single buffer")

for instance in trunk:
    text, count = re.subn(rf"^(\s*- {re.escape(instance)} ){re.escape(masters[instance])} ",
                          rf"\g<1>{WEAK} ", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{instance} not found")
with open(DEF, "w") as handle:
    handle.write(text)
print(", ".join(f"{instance} ({masters[instance]})" for instance in trunk) + f" now {WEAK}")
