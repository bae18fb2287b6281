#!/usr/bin/env python3
"""Share of SLVT cells among the logic cells of a placed or routed DEF. Fill,
tap and decap cells are left out of both counts, since the router adds fill
cells by the hundred thousand and they would dilute the share. Tie cells
count as logic.

Usage: scripts/slvt_share.py [DEF]   (default build/esm/final.def)
"""

import re
import sys

MAX_SHARE = 25.0
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM-Vt"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def components(text):
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise ValueError("no COMPONENTS section")
    declared = int(match.group(1))
    masters = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"can't read the component: {' '.join(words[:6])}")
        masters.append(words[2])
    if len(masters) != declared:
        raise ValueError(f"COMPONENTS declares {declared} cells and lists {len(masters)}")
    return masters


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/esm/final.def"
    try:
        with open(path) as handle:
            masters = components(handle.read())
    except (OSError, ValueError) as error:
        print(f"FAIL {path}: {error}")
        print("FAIL")
        return 1

    counts = dict.fromkeys(FLAVORS.values(), 0)
    physical = {}
    others = {}
    for master in masters:
        match = re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", master)
        if not match:
            others[master] = others.get(master, 0) + 1
            continue
        kind = PHYSICAL.match(master)
        if kind:
            physical[kind.group(1)] = physical.get(kind.group(1), 0) + 1
            continue
        counts[FLAVORS[match.group(1)]] += 1

    total = sum(counts.values())
    print(f"note {path}: {total} logic cells; left out {physical.get('FILLER', 0)} fill, "
          f"{physical.get('TAPCELL', 0)} tap and {physical.get('DECAP', 0)} decap cells, "
          f"and {sum(others.values())} other instances ({', '.join(sorted(others)) or 'none'})")
    if total == 0:
        print("FAIL no logic cells")
        print("FAIL")
        return 1
    for flavor, count in counts.items():
        if flavor != "SLVT" and (count or flavor != "SRAM-Vt"):
            print(f"note {flavor}: {count} logic cells, {100.0 * count / total:.1f}%")

    share = 100.0 * counts["SLVT"] / total
    verdict = "ok" if share <= MAX_SHARE else "FAIL"
    print(f"{verdict} SLVT: {counts['SLVT']} of {total} logic cells (fill, tap and decap left out), "
          f"{share:.1f}%, at most {MAX_SHARE:.0f}%")
    print("PASS" if verdict == "ok" else "FAIL")
    return 0 if verdict == "ok" else 1


if __name__ == "__main__":
    sys.exit(main())
