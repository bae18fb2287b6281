#!/usr/bin/env python3
"""Table of the drop at each phase of the assumed M8 grid.

  drop_table.py --dir build/esm_1200/sweep 0 0.0833 ... 0.92

reads the report of the partial sign-off run (--only ir) of each phase in
DIR/PHASE/report.json and prints, for each phase, the drop of each rail and
the instance where it is worst, then the worst phase of each rail. It fails
on a phase whose report is missing or whose ir items it cannot read.
"""

import argparse
import json
import re
import sys

ITEM = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([0-9.]+), ([0-9.]+)\)$")


def read_phase(path):
    report = json.load(open(path))
    ir = report["checks"]["ir"]
    drops = {}
    for item in ir["items"]:
        net = item["name"].split("/", 1)[1]
        match = ITEM.match(item["text"])
        if not match:
            raise ValueError(f"{path}: cannot read '{item['text']}'")
        percent, limit, mv, where, x, y = match.groups()
        drops[net] = (float(percent), float(limit), float(mv), where, float(x), float(y), item["status"])
    for net in ("VDD", "VSS"):
        if net not in drops:
            raise ValueError(f"{path}: no drop/{net} item")
    return drops


def short(name):
    return name.replace("/u_sram/u_macro", "").replace("/u_macro", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("phases", nargs="+")
    args = parser.parse_args()

    phases = sorted(set(args.phases), key=float)
    rows = []
    failures = 0
    for phase in phases:
        try:
            rows.append((phase, read_phase(f"{args.dir}/{phase}/report.json")))
        except (OSError, KeyError, ValueError, IndexError) as error:
            print(f"FAIL phase {phase}: {error}")
            failures += 1
    if failures:
        return 1

    print(f"{'phase':>7}  {'VDD, %':>7}  {'VSS, %':>7}  worst point")
    for phase, drops in rows:
        net = max(("VDD", "VSS"), key=lambda name: drops[name][0])
        percent, limit, mv, where, x, y, status = drops[net]
        print(f"{phase:>7}  {drops['VDD'][0]:7.2f}  {drops['VSS'][0]:7.2f}  "
              f"{net} {short(where)} ({x:.1f}, {y:.1f})")
    for net in ("VDD", "VSS"):
        phase, drops = max(rows, key=lambda row: row[1][net][0])
        percent, limit, mv, where, x, y, status = drops[net]
        print(f"worst {net}: {percent:.2f}% ({mv:.1f} mV, limit {limit:g}%) at phase {phase}, {short(where)}")
    over = [(phase, net) for phase, drops in rows for net in ("VDD", "VSS") if drops[net][6] != "pass"]
    for phase, net in over:
        print(f"FAIL phase {phase}: drop/{net} did not pass")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
