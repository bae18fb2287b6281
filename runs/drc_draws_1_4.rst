DRC draws on the hand-off layouts of release 1.4
================================================

Sign-off's DRC check on ASAP7 runs the deck on 66 of the die's 330 windows
(a fifth), and ``--seed N`` draws another 66. The draw is not uniform: it
favours windows with many cells, so windows over the SRAMs come up rarely.
Further draws ran on the three layouts that integration receives, the
SATURATED layout of release 1.2, the grade esm_1200 and the derivative
esm_wide, each with its own --out folder, one or two at a time beside the
layout work and the release run, 3 cores each::

  signoff run signoff/esm_status_saturated.toml --only drc --seed N -j 3 --out OUT/sat_drc_N
  signoff run signoff/esm_1200.toml --only drc --seed N -j 3 --out OUT/grade_drc_N
  signoff run signoff/esm_wide.toml --only drc --seed N -j 3 --out OUT/wide_drc_N

The seeds were chosen by their windows: a run with a given seed cuts its
windows (drc/windowK.gds) within its first two minutes, before the deck
runs, and the same seed cuts the same windows on the same layout (seed 1 on
the grade, and the 180 and 183 windows of the draws of releases 1.2 and
1.3, came out again exactly). Runs of candidate seeds were stopped once
their windows were cut, and the seeds that added the most unchecked
windows were then run in full. The window of each cut is found as in
runs/drc_draws_1_2.rst, by ``scripts/drc_windows.py``.

Before and after the draws the final DEF and GDS of each layout had the
same checksums (DEF 79f3d5ec, 6c902359 and ef8258ae). The grade's GDS
(f2c2d5fd) was written again at 00:30 from the same DEF, which changes
only its time stamps.

Results
-------

Every draw passed: no marker beyond the rules that stock blocks break.
Minutes are wall-clock time with other work running.

===========  =====  ==========  =============  =======
Layout       Seed   Violations  Stock markers  Minutes
===========  =====  ==========  =============  =======
SATURATED    11     none        45,501         19.4
SATURATED    12     none        46,887         21.5
SATURATED    45     none        46,613         12.8
SATURATED    50     none        45,585         14.4
SATURATED    13     none        46,456         15.3
SATURATED    15     none        45,567         12.3
esm_1200     24     none        46,801         16.6
esm_1200     18     none        45,169         11.5
esm_1200     16     none        45,865         12.4
esm_1200     33     none        45,331         12.4
esm_1200     50     none        45,490         11.8
esm_wide     8      none        46,248         16.3
esm_wide     4      none        46,941         12.0
esm_wide     2      none        47,162         12.3
esm_wide     3      none        47,167         13.5
esm_wide     19     none        47,947         15.3
esm_wide     46     none        45,593         12.4
esm_wide     48     none        45,817         12.6
===========  =====  ==========  =============  =======

The derivative's default draw ran in its record run (wide_record, 48,307
stock markers, no violation). Two further draws, seed 11 on the grade and on
the derivative, stopped when the disk filled and gave no verdict, and they
are not counted. The windows of the draws SATURATED 13 and 15, esm_1200 50
and esm_wide 19, 46 and 48 were read from a second cut of the same seed,
because their own cut files had been deleted to free the disk before they
were read.

Windows
-------

runs/drc_windows_saturated.txt, runs/drc_windows_1200.txt and
runs/drc_windows_wide.txt list every window of each layout with the draws
that checked it (the release 1.2 and 1.3 draws included), written by
``scripts/drc_windows.py --table``.

==========================  =========  =========  ===========================
Layout                      Draws      Checked    Unchecked, over an SRAM
==========================  =========  =========  ===========================
SATURATED (release 1.2)     14         228        102, 74 of them
esm_1200 (release 1.3)      12         220        110, 79 of them
esm_wide (release 1.4)      8          191        139, 97 of them
==========================  =========  =========  ===========================

A window counts as over an SRAM when at least half of it lies on an SRAM or
its 2 um halo. Those windows hold the SRAMs' LEF pins and obstructions (the
SRAMs have no layout here), the power straps over them and the wires that
cross them. The other unchecked windows lie mainly along the die's edges.

Not done: every window of the three layouts. Each further draw adds fewer
new windows (the last ones added 5 to 10), and the windows over the SRAMs
come up in few draws.
