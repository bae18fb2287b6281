#!/usr/bin/env python3
"""Deliberate test bug: the spare group in the sparsest region is missing from
the final DEF of the spare-cell release. That is the complete group whose
loss raises the largest distance from a logic cell to its nearest group the
most. Its components go, their pins leave the nets, and so does every net
left with no pin.
Usage: remove_spare_group.py [DEF]   (default build/esm_spares/final.def)"""

import re
import sys

sys.path.insert(0, "scripts")
import spare_distance  # noqa: E402

DEF = sys.argv[1] if len(sys.argv) > 1 else "build/esm_spares/final.def"
SPARE_SET = "eco/spares/spare_set.txt"

try:
    _, groups, _, _, logic_points = spare_distance.analyse(DEF, SPARE_SET, unused=True)
except (OSError, ValueError) as error:
    sys.exit(f"{DEF}: {error}")
complete = [groups[label] for label in sorted(groups) if groups[label].complete]
if not complete:
    sys.exit(f"{DEF}: no complete spare group")
table = spare_distance.distances(logic_points, complete)
before = float(table.min(axis=1).max())
after = spare_distance.worst_without(table)
victim = complete[int(after.argmax())]
prefix = f"spare_{victim.label}_"

with open(DEF) as handle:
    lines = handle.readlines()


def section(name):
    start = next((index for index, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        sys.exit(f"{DEF}: no {name} section")
    return start, end


# Only COMPONENTS and NETS are edited, so the group must be named nowhere else.
edited = [section("COMPONENTS"), section("NETS")]
for index, line in enumerate(lines):
    if prefix in line and not any(first <= index <= last for first, last in edited):
        sys.exit(f"{DEF}:{index + 1}: {prefix}* is named outside COMPONENTS and NETS")

# components of the group
start, end = section("COMPONENTS")
kept = []
removed = 0
statement = []
for line in lines[start + 1:end]:
    statement.append(line)
    if not line.rstrip().endswith(";"):
        continue
    if statement[0].split()[1].startswith(prefix):
        removed += 1
    else:
        kept.extend(statement)
    statement = []
declared = int(lines[start].split()[1])
lines[start + 1:end] = kept
lines[start] = f"COMPONENTS {declared - removed} ;\n"

# their pins, and the nets that are left with none
connection = re.compile(r"[ \t]*\(\s*(\S+)\s+\S+\s*\)")
start, end = section("NETS")
kept = []
pins_removed = 0
nets_removed = 0
statement = []
for line in lines[start + 1:end]:
    statement.append(line)
    if not line.rstrip().endswith(";"):
        continue
    pins = mine = 0
    for index, text in enumerate(statement):
        cut = re.search(r"(^|\s)[+;]", text)
        head, tail = (text[:cut.start()], text[cut.start():]) if cut else (text, "")
        found = connection.findall(head)
        ours = sum(1 for name in found if name.startswith(prefix))
        if ours:
            head = connection.sub(lambda match: "" if match.group(1).startswith(prefix) else match.group(0), head)
            statement[index] = head + tail if (head + tail).strip() else ""
        pins += len(found) - ours
        mine += ours
        if cut:
            break
    pins_removed += mine
    if mine and not pins:
        nets_removed += 1
    else:
        kept.extend(statement)
    statement = []
declared = int(lines[start].split()[1])
lines[start + 1:end] = kept
lines[start] = f"NETS {declared - nets_removed} ;\n"

with open(DEF, "w") as handle:
    handle.writelines(lines)
print(f"spare group {victim.label} removed ({removed} cells, {pins_removed} pins, {nets_removed} nets); "
      f"the largest distance to a group rises from {before:.2f} um to {float(after.max()):.2f} um")
