#!/usr/bin/env python3
"""Feed points of the chip's assumed M8 grid on the block's M7 straps.

The chip's M8 straps come in VDD and VSS pairs 2.7 um apart, a pair every
21.6 um. At phase 0 the northmost VDD strap lies 4.32 um below the top of the
core, over the top row of SRAMs; a phase of p moves every pair p * 21.6 um
south. A feed point stands wherever an M8 strap crosses an M7 strap of its net.

  m8_sources.py --def build/esm/final.def --phase 0.25
      prints the [power] sources of that phase
  m8_sources.py --def build/esm/final.def --phase 0.25 --config signoff/esm.toml --out FILE
      writes a copy of the configuration with its sources replaced
  m8_sources.py --def build/esm/final.def --check signoff/esm.toml
      fails unless the configuration holds the sources of phase 0 for this DEF
  m8_sources.py --def build/esm_wide/final.def --edge-phases
      prints the phases worst for the loads at the north and south ends of
      the M7 straps: just before a strap of a net enters at the north end,
      and just after one leaves at the south end
"""

import argparse
import math
import re
import sys

PITCH = 21.6
PAIR_GAP = 2.7
TOP_OFFSET = 4.32


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    rows = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ \d+ (\d+) ", text, re.M)})
    if len(rows) < 2:
        raise ValueError("fewer than two rows")
    core_top = (2 * rows[-1] - rows[-2]) / units
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise ValueError("no SPECIALNETS section")
    straps = {}
    for block in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        net = block.split()[0]
        for x0, y0, x1, y1 in re.findall(
                r"M7 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
            if x0 != x1:
                raise ValueError(f"{net} has an M7 strap that is not vertical")
            straps.setdefault(net, []).append((int(x0) / units, int(y0) / units, int(y1) / units))
    return straps, core_top


def sources(straps, core_top, phase):
    result = {}
    for net, offset in (("VDD", 0.0), ("VSS", PAIR_GAP)):
        if net not in straps:
            raise ValueError(f"no M7 straps of {net}")
        low = min(y0 for _, y0, _ in straps[net])
        high = max(y1 for _, _, y1 in straps[net])
        start = core_top - TOP_OFFSET + offset - phase * PITCH
        while start - PITCH >= low:
            start -= PITCH
        while start < low:
            start += PITCH
        points = []
        y = start
        while y <= high:
            for x, y0, y1 in sorted(straps[net]):
                if y0 <= y <= y1:
                    points.append((x, round(y, 3)))
            y += PITCH
        result[net] = points
    return result


def edge_phases(straps, core_top):
    phases = []
    for net, offset in (("VDD", 0.0), ("VSS", PAIR_GAP)):
        low = min(y0 for _, y0, _ in straps[net])
        high = max(y1 for _, _, y1 in straps[net])
        first = core_top - TOP_OFFSET + offset
        enters = ((first - high) / PITCH) % 1.0
        leaves = ((first - low) / PITCH) % 1.0
        # the nearest hundredth on the worse side of each crossing
        phases += [math.floor(enters * 100 - 1e-6) / 100 % 1.0, math.ceil(leaves * 100 + 1e-6) / 100 % 1.0]
    return sorted(round(phase, 2) for phase in phases)


def toml_block(points, phase):
    lines = [f"# feed points of the assumed M8 grid at phase {phase:g}, written by scripts/m8_sources.py"]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        rows = {}
        for x, y in points[net]:
            rows.setdefault(y, []).append(f'["M7", {x:.3f}, {y:.2f}]')
        for y in sorted(rows):
            lines.append("  " + ", ".join(rows[y]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default="build/esm/final.def")
    parser.add_argument("--phase", type=float, default=0.0)
    parser.add_argument("--config")
    parser.add_argument("--out")
    parser.add_argument("--check")
    parser.add_argument("--edge-phases", action="store_true")
    args = parser.parse_args()
    if args.edge_phases:
        try:
            straps, core_top = read_def(args.def_path)
            print(" ".join(f"{phase:g}" for phase in edge_phases(straps, core_top)))
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 1
        return 0
    try:
        straps, core_top = read_def(args.def_path)
        block = toml_block(sources(straps, core_top, args.phase), args.phase)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    pattern = re.compile(r"^(# feed points of the assumed M8 grid.*\n)?sources\.VDD = \[.*?^\]\nsources\.VSS = \[.*?^\]\n",
                         re.S | re.M)
    if args.check:
        blocks = [match.group(0) for match in pattern.finditer(open(args.check).read())]
        if len(blocks) != 1:
            print(f"FAIL {args.check} has no single sources block")
            return 1
        if blocks[0] != block:
            print(f"FAIL {args.check}: the sources are not those of phase {args.phase:g} on the M7 straps of {args.def_path}")
            return 1
        points = block.count('["M7"')
        print(f"ok {args.check}: {points} sources, phase {args.phase:g}, one on each M7 strap under each assumed M8 strap")
        return 0
    if not args.config:
        sys.stdout.write(block)
        return 0
    text = open(args.config).read()
    if len(pattern.findall(text)) != 1:
        print(f"FAIL {args.config} has no single sources block")
        return 1
    with open(args.out, "w") as handle:
        handle.write(pattern.sub(lambda match: block, text))
    print(f"{args.out}: sources at phase {args.phase:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
