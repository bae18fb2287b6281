#!/usr/bin/env python3
"""The cells that an ECO removed, as the except list of its [frozen] table.

Usage: eco_frozen.py REPORT CONFIG

REPORT is the ECO script's report, CONFIG the ECO's sign-off configuration,
whose except list is written again in place.
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    report, config = sys.argv[1:]
    removed = [line.split()[1] for line in open(report) if line.startswith("removed ")]
    if not removed:
        sys.exit("eco_frozen: %s lists no removed cell" % report)
    text = open(config).read()
    lines = ["# cells of the replaced cones, written by scripts/eco_frozen.py from the ECO's report",
             "except = ["]
    for start in range(0, len(removed), 8):
        lines.append("  " + ", ".join('"%s"' % name for name in removed[start:start + 8]) + ",")
    lines.append("]")
    block = "\n".join(lines) + "\n"
    pattern = re.compile(r"^(# cells of the replaced cones.*\n)?except = \[.*?^\]\n", re.S | re.M)
    if len(pattern.findall(text)) != 1:
        sys.exit("eco_frozen: %s has no single except list" % config)
    with open(config, "w") as handle:
        handle.write(pattern.sub(lambda match: block, text))
    print("eco_frozen: %d removed cells written to %s" % (len(removed), config))


if __name__ == "__main__":
    main()
