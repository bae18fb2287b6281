#!/usr/bin/env python3
"""Current that each M7 strap of the block passes down to M6, from the
segment currents of the sign-off drop analysis (ir/NET.current.csv)."""
import csv
import sys
from collections import defaultdict


def strap_currents(path):
    straps = defaultdict(float)
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            layers = {row["Node0 Layer"], row["Node1 Layer"]}
            if layers != {"M6", "M7"}:
                continue
            straps[float(row["Node0 X location"])] += abs(float(row["Current"]))
    return merge_vias(straps)


# the vias of one strap stand at several x within its width
def merge_vias(vias):
    straps = {}
    first = None
    for x in sorted(vias):
        if first is None or x - first > 1.0:
            first = x
            straps[first] = 0.0
        straps[first] += vias[x]
    return straps


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: strap_current.py ir/NET.current.csv ...")
    for path in sys.argv[1:]:
        straps = strap_currents(path)
        if not straps:
            print(f"{path}: no M7 to M6 via found")
            sys.exit(1)
        total = sum(straps.values())
        print(f"{path}: {len(straps)} M7 straps, {total * 1e3:.3f} mA in all")
        for x, current in sorted(straps.items()):
            print(f"  strap at x = {x:8.3f} um: {current * 1e3:.3f} mA")


if __name__ == "__main__":
    main()
