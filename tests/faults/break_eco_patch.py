#!/usr/bin/env python3
"""Deliberate test bug: a context line of the ECO's patch no longer matches
the released RTL, as after an edit of rtl/ that the patch did not follow."""

import sys

PATCH = "eco/counter_clear/counter_clear.patch"
OLD = "   // counters\n"
NEW = "   // saturating counters\n"

with open(PATCH) as handle:
    text = handle.read()
if text.count(OLD) != 1:
    sys.exit(f"{PATCH}: the context line of the counters stands {text.count(OLD)} times")
with open(PATCH, "w") as handle:
    handle.write(text.replace(OLD, NEW))
print("a context line of the counters' hunk changed")
