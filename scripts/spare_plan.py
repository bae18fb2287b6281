#!/usr/bin/env python3
"""Place the spare groups' centres over a routed layout, from its DEF."""

import argparse
import re
import sys

import numpy as np

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
CONTROL = re.compile(r"^u_(ahb|regs|sequencer|ingest|ranker)/")
BIN_UM = 2.0


def read_cells(path):
    units = 1000
    cells = []
    control = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master, x, y = match.groups()
            if master.startswith(("FILLER", "TAPCELL", "fakeram")) or name.startswith("spare_"):
                continue
            point = (int(x) / units, int(y) / units)
            cells.append(point)
            plain = name.replace("\\", "")
            if CONTROL.match(plain) and "$_" in plain:
                control.append(point)
    if not cells:
        sys.exit(f"{path}: no placed cells")
    return np.array(cells), np.array(control)


def nearest(points, centres):
    return np.min(np.linalg.norm(points[:, None, :] - centres[None, :, :], axis=2), axis=1)


def cover(bins, count):
    """Centres that keep the farthest bin near: farthest-point start, then minimax steps."""
    centres = [bins[np.argmin(np.linalg.norm(bins - bins.mean(axis=0), axis=1))]]
    while len(centres) < count:
        centres.append(bins[np.argmax(nearest(bins, np.array(centres)))])
    centres = np.array(centres)
    for _ in range(30):
        owner = np.argmin(np.linalg.norm(bins[:, None] - centres[None], axis=2), axis=1)
        for k in range(count):
            if np.any(owner == k):
                centres[k] = bins[owner == k].mean(axis=0)
    best = centres.copy()
    best_radius = nearest(bins, best).max()
    for step in range(400):
        distance = np.linalg.norm(bins[:, None] - centres[None], axis=2)
        owner = np.argmin(distance, axis=1)
        reach = distance[np.arange(len(bins)), owner]
        rate = 0.25 / (1 + step / 20)
        for k in range(count):
            mine = owner == k
            if np.any(mine):
                far = np.argmax(np.where(mine, reach, -1.0))
                centres[k] += rate * (bins[far] - centres[k])
        radius = nearest(bins, centres).max()
        if radius < best_radius:
            best, best_radius = centres.copy(), radius
    return best


def densify(control, centres, count, reach):
    """Extra centres where control registers lie farthest from every group."""
    extra = []
    for _ in range(count):
        placed = np.vstack([centres] + ([np.array(extra)] if extra else []))
        gap = nearest(control, placed)
        scores = [gap[np.linalg.norm(control - point, axis=1) <= reach].sum() for point in control]
        best = control[int(np.argmax(scores))]
        extra.append(control[np.linalg.norm(control - best, axis=1) <= reach].mean(axis=0))
    return np.array(extra)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cover", type=int, required=True, help="groups spread over the whole area")
    parser.add_argument("--control", type=int, required=True, help="further groups in the control logic")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, control = read_cells(args.def_path)
    if len(control) == 0:
        sys.exit(f"{args.def_path}: no registers of the control units")
    bins = np.unique(np.floor(cells / BIN_UM), axis=0) * BIN_UM + BIN_UM / 2
    centres = cover(bins, args.cover)
    extra = densify(control, centres, args.control, 8.0)

    every = np.vstack([centres, extra])
    reach = nearest(cells, every)
    with open(args.out, "w") as out:
        for index, (x, y) in enumerate(every):
            kind = "cover" if index < len(centres) else "control"
            out.write(f"g{index:02d} {x:.3f} {y:.3f} {kind}\n")
    print(f"{len(every)} groups ({args.cover} over the area, {args.control} in control logic); "
          f"largest distance from a logic cell to a centre {reach.max():.2f} um, "
          f"mean {reach.mean():.2f} um; control registers: mean {nearest(control, every).mean():.2f} um")


if __name__ == "__main__":
    main()
