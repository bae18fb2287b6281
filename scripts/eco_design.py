#!/usr/bin/env python3
"""The design description of a patched copy of the project.

Usage: eco_design.py SOURCE_DIR > design.json

SOURCE_DIR holds the copy, with its own design.json as its patches left it
(the 1.2 GHz speed grade's sets clk's period). Its RTL, bench, test data,
specification and model are named in that copy; the flow settings and
constraints stay those of the project. The constraints read clk's period
from this file.
"""

import json
import os
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip())
    source = sys.argv[1]
    design = json.load(open(os.path.join(source, "design.json")))

    def moved(path):
        moved_path = os.path.join(source, path)
        if not os.path.exists(moved_path):
            sys.exit("eco_design: %s is not in %s" % (path, source))
        return moved_path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]
    for key in ("spec", "model"):
        design[key] = moved(design[key])
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
