Spare cells on release 1.1
==========================

Runs spares_layout and spares_signoff, at commit a29e3ad, on the signed-off
layout of release 1.1 (build/esm_counter_clear/final.def, checksum
8f0a29f4...). The spare set, its count and places, and the configuration's
goals were committed in a29e3ad with the placement script, before any
sign-off run of the layout. The placement script had been run once while it
was written, a few minutes before that commit, and its own report (groups
and their spread) was read then; the figures that the goals judge come only
from sign-off, and every sign-off run came after a29e3ad. ``make spares-final`` built the layout in 16 s
of placement and routing and a minute of final stage, and ``make
spares-signoff`` ran the partial sign-off, the views, the whole ``signoff run
signoff/esm_spares.toml`` and the project's own checks in 41 minutes. Every
check passed but ``record``, since runs/signoff.csv had no row for the
configuration yet. The record run is in runs/release_1_2.rst.

What was placed
---------------

scripts/spare_plan.py put 31 group centres over the standard-cell area and
6 more in the control logic::

  37 groups (31 over the area, 6 in control logic); largest distance from a
  logic cell to a centre 17.11 um, mean 8.56 um; control registers: mean 6.97 um

eco/spares/spares.tcl placed the 37 groups of 19 cells (703 cells, 666 of
them gates and 37 tie cells) into free sites by query, with every other cell
locked, and routed the 37 tie nets. Legalization moved none of them, and the
groups spread 0.8 to 1.96 um about their centres. The router left no marker
and no antenna violation, and the script found every cell of release 1.1 as
it was.

Frozen and goals
----------------

==================  ======  ========
Figure              Goal    Measured
==================  ======  ========
cells added         703     703
cells removed       0       0
cells resized       0       0
cells moved         0       0
nets rerouted       800     49
==================  ======  ========

frozen passed all six kept kinds (ports, pin order, pins, outline, clock tree
and placement) with no exception. A comparison of the two DEFs' NETS sections
gives the 49: the 37 new tie nets, and 12 nets of release 1.1 whose wires
the router moved to reach the spares' pins, one of them a leaf net of the
clock tree (``clknet_leaf_53_clk``). The tree's cells, places and sinks are
unchanged, and so are its insertion delay and skew.

Timing, drop and the own checks
-------------------------------

The spares drive nothing and their inputs sit on constant nets, so no timed
path passes through them, and every figure of release 1.1 stands:

==========================  ===================  ===================
Figure                      Release 1.1          Spares
==========================  ===================  ===================
setup WNS, SS, func         +30.9 ps             +30.9 ps
setup TNS, SS               0                    0
hold WNS, FF                +7.7 ps              +7.7 ps
hold TNS, FF                0                    0
drop, phase 0 (worst rail)  0.68%                0.68%
clock insertion, SS / FF    263.2 / 160.1 ps     263.2 / 160.1 ps
clock skew, SS / FF         22.8 / 20.8 ps       22.8 / 20.8 ps
Liberty views, worst        5.6, 6.4, 6.1 ps     5.6, 6.4, 6.1 ps
power, TT workload          67.7 mW              67.7 mW
utilization                 55.8%                56.0%
==========================  ===================  ===================

The worst setup path is still ``u_ingest/framing_count[0]`` to
``framing_count[9]``, and the worst hold path the stream input into the
result chain. The spare distance check measured the final layout::

  complete groups: 37 (placed, unused)
  largest distance: 18.17 um, from _73197_ at (110.54, 58.73) to its nearest group g24 at (117.31, 43.18)
  largest group spread: 1.96 um (g30)
  PASS spares: largest distance 18.17 um within the limit of 20 um

The scan shift simulation (8 chains), the floorplan check, the equivalence
of the final netlist with the release 1.1 RTL, the clock, SLVT, stream
budget, pin, Liberty and feed-point checks, the reset simulation, the row
bench and the handshake check all passed. The hand-off LEF and pin list are
byte-identical to those of release 1.1.

Its fault, ``spare_group_removed``, takes the group whose loss raises the
largest distance most (g01, at the top left) out of a copy of the DEF; the
check then fails at 44.43 um. Faults are planted only in a run with the
release bars, so the sign-off command ran it in runs/release_1_2.rst.

Not checked here: the grid phases of the drop (the spares add no switching
current, only the leakage of 703 cells), and DRC beyond the sign-off's own
draw of 66 windows (runs/drc_draws_1_2.rst).
