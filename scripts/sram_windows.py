#!/usr/bin/env python3
"""Unchecked DRC windows over the SRAMs.

Usage: python3 scripts/sram_windows.py FINAL_DEF TABLE

TABLE is a window table of scripts/drc_windows.py --table. A window counts
as over an SRAM when at least half of its area lies under an SRAM's box
grown by its 2 um halo, sampled on a 20 by 20 grid.
"""

import glob
import math
import os
import re
import sys

HALO = 2.0
SAMPLES = 20


def macro_sizes():
    sizes = {}
    for lef in glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/fakeram*.lef")):
        text = open(lef).read()
        for match in re.finditer(r"^MACRO (\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    width, height = int(die.group(3)) / units, int(die.group(4)) / units

    # SRAM boxes with their halo
    sizes = macro_sizes()
    boxes = []
    for match in re.finditer(r"- (\S+) (fakeram\S+) .*?(?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", text):
        if match.group(2) not in sizes:
            sys.exit("sram_windows: no LEF size for " + match.group(2))
        box_width, box_height = sizes[match.group(2)]
        if match.group(5) in ("E", "W", "FE", "FW"):
            box_width, box_height = box_height, box_width
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        boxes.append((x - HALO, y - HALO, x + box_width + HALO, y + box_height + HALO))
    if not boxes:
        sys.exit("sram_windows: no SRAM in " + sys.argv[1])

    # the grid of scripts/drc_windows.py
    columns, rows = math.ceil(width / 10 - 1e-9), math.ceil(height / 10 - 1e-9)
    step_x, step_y = width / columns, height / rows
    unchecked = []
    for line in open(sys.argv[2]):
        if line.strip().endswith(": none"):
            column, row = line.split(":")[0].split(",")
            unchecked.append((int(column), int(row)))

    def share(column, row):
        inside = 0
        for i in range(SAMPLES):
            for j in range(SAMPLES):
                x = (column + (i + 0.5) / SAMPLES) * step_x
                y = (row + (j + 0.5) / SAMPLES) * step_y
                inside += any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes)
        return inside / SAMPLES ** 2

    over = sum(share(column, row) >= 0.5 for column, row in unchecked)
    print("%d SRAMs; %d unchecked windows, %d at least half over an SRAM or its %g um halo"
          % (len(boxes), len(unchecked), over, HALO))


if __name__ == "__main__":
    main()
