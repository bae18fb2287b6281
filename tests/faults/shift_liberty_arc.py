#!/usr/bin/env python3
"""Deliberate test bug: the arcs of one timing type on one pin of a Liberty
view are moved by a number of picoseconds, every table entry alike.

Usage: tests/faults/shift_liberty_arc.py LIB PIN TIMING_TYPE PS
"""

import re
import sys

TABLES = {
    "rising_edge": ("cell_rise", "cell_fall"),
    "setup_rising": ("rise_constraint", "fall_constraint"),
    "hold_rising": ("rise_constraint", "fall_constraint"),
}


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ValueError("unbalanced braces")


def shifted(values, delta):
    return re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                  lambda number: f"{float(number.group()) + delta:.4f}".rstrip("0").rstrip("."), values)


def main():
    path, pin, kind, picoseconds = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    with open(path) as handle:
        text = handle.read()
    unit = re.search(r'time_unit\s*:\s*"?1(ps|ns)"?', text)
    if not unit:
        sys.exit(f"{path}: no time unit of 1ps or 1ns")
    delta = picoseconds if unit.group(1) == "ps" else picoseconds / 1000.0

    start = re.search(rf'^\s*pin\(\s*"?{re.escape(pin)}"?\s*\)\s*{{', text, re.M)
    if not start:
        sys.exit(f"{path}: no pin {pin}")
    end = group_end(text, start.start())
    body = text[start.start():end]

    pieces = []
    last = 0
    moved = 0
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*{", body):
        close = group_end(body, timing.start())
        arc = body[timing.start():close]
        if not re.search(rf"timing_type\s*:\s*{kind}\s*;", arc):
            continue
        for table in TABLES[kind]:
            arc, count = re.subn(rf"(\b{table}\s*\([^)]*\)\s*{{\s*values\s*\()(.*?)(\)\s*;)",
                                 lambda match: match.group(1) + shifted(match.group(2), delta) + match.group(3),
                                 arc, flags=re.S)
            moved += count
        pieces.append(body[last:timing.start()] + arc)
        last = close
    if moved == 0:
        sys.exit(f"{path}: {pin} has no {kind} table")
    pieces.append(body[last:])

    with open(path, "w") as handle:
        handle.write(text[:start.start()] + "".join(pieces) + text[end:])
    print(f"{path}: {moved} {kind} tables of {pin} moved by {picoseconds:g} ps")


if __name__ == "__main__":
    main()
