#!/usr/bin/env python3
"""The squares that sign-off's DRC draws checked.

Usage: $PYTHON_EXE scripts/drc_windows.py RUN_FOLDER ...

Each RUN_FOLDER is the --out folder of a sign-off run with the drc check,
holding drc/windowK.gds, one cut a window. The windows are squares of a grid
of 15 columns and 22 rows over the die, and a cut holds every shape that
touches its square grown by 0.6 um, so the square of a cut is the one that
the most of its shapes touch when grown so. For each run in turn the script
prints the number of squares, how many no earlier run had, and the union.
"""

import collections
import glob
import os
import sys

import klayout.db as db

DIE_WIDTH, DIE_HEIGHT = 144.342, 216.54
COLUMNS, ROWS = 15, 22
WIDTH, HEIGHT = DIE_WIDTH / COLUMNS, DIE_HEIGHT / ROWS
GROW = 0.6


def square_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    votes = collections.Counter()
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            for column in range(max(0, int((box.left - GROW) // WIDTH)),
                                min(COLUMNS - 1, int((box.right + GROW) // WIDTH)) + 1):
                for row in range(max(0, int((box.bottom - GROW) // HEIGHT)),
                                 min(ROWS - 1, int((box.top + GROW) // HEIGHT)) + 1):
                    if (box.left <= (column + 1) * WIDTH + GROW and box.right >= column * WIDTH - GROW
                            and box.bottom <= (row + 1) * HEIGHT + GROW and box.top >= row * HEIGHT - GROW):
                        votes[(column, row)] += 1
            shapes.next()
    if not votes:
        raise ValueError(f"{path}: no shape")
    return votes.most_common(1)[0][0]


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__.strip())
    union = set()
    for folder in sys.argv[1:]:
        cuts = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not cuts:
            sys.exit(f"{folder}: no drc/window*.gds")
        squares = {square_of(path) for path in cuts}
        new = squares - union
        union |= squares
        print(f"{folder}: {len(cuts)} cuts, {len(squares)} squares, {len(new)} new, union {len(union)}")


if __name__ == "__main__":
    main()
