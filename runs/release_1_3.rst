Release 1.3
===========

Release 1.3 is commit 6c26671: release 1.2 and the 1.2 GHz speed grade
esm_1200 of its function (runs/grade_1200.rst). A clean clone of that
commit, with an empty build folder, ran ``make signoff RELEASE=1 THREADS=8``.
It rebuilt release 1.0 from the RTL, the counter-clear ECO on it, the spare
layout and the metal-only change, and signed off each in turn with a partial
sign-off, the hand-off views, the whole ``signoff run ... --release`` and
every one of the project's own checks. Beside the first of those sign-offs
it built the grade from the RTL with both patches (synthesis at 833 ps,
layout and spares in build/esm_1200), and after the chain it signed the
grade off in the same way, with its drop at every phase of the assumed M8
grid. The target exited 0 after 166 minutes (real time; 822 minutes of CPU)::

  SIGNOFF PASS esm: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS esm_counter_clear: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS esm_spares: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS esm_status_saturated: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS esm_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

=====================  ======  ======  ===========  ======  ==================
Configuration          frozen  goals   faults       record  final DEF
=====================  ======  ======  ===========  ======  ==================
esm                    n/a     2 of 2  13 of 13     18/18   d85f98659f71b0d4
esm_counter_clear      7 of 7  7 of 7  2 of 2       18/18   8f0a29f444ef1d40
esm_spares             6 of 6  7 of 7  1 of 1       18/18   25d130878b235a38
esm_status_saturated   6 of 6  7 of 7  1 of 1       18/18   79f3d5ec5ef71dfd
esm_1200               n/a     2 of 2  3 of 3       18/18   6c902359e550f640
=====================  ======  ======  ===========  ======  ==================

The four release 1.2 layouts came out with the checksums of
runs/release_1_2.rst, and the grade with that of its record run
(grade_record at bc2c7aa). The grade's three faults were caught: a moved
east pin fails the pin place check, a third of the cells in SLVT fails the
SLVT check, and a spare group removed fails the spare distance check. Its
record compared 18 figures with the rows that grade_record wrote.

Figures of the grade
--------------------

==============================  ======================  ======================
Target                          Limit                   esm_1200
==============================  ======================  ======================
setup, SS, func                 >= 0 at 833 ps          +35.3 ps
setup, SS, shift                >= 0 at 10 ns           +361.7 ps
hold, FF, func and shift        >= 0                    +8.1 ps
clock insertion (own check)     at most 350 ps          270.1 ps SS, 167.4 FF
clock skew (own check)          at most 80 ps           35.7 ps SS, 29.5 FF
SLVT share (own check)          at most 25%             177 of 49,911 (0.4%)
utilization                                             57.0%
power, TT, workload                                     78.3 mW (1.06 leakage)
drop, phase 0, worst rail       at most 2%              0.77%
drop, phases 0.25 to 0.92       at most 2%              1.26, 1.61, 1.91,
                                                        1.95, 1.94%
stream between copies (own)     805 ps setup, 8 hold    326.4 ps, 101.4 ps
Liberty views (own check)       within 19 ps            2.4, 2.4, 2.6 ps
spare groups (own check)        20 um                   17.60 um
pin places (own check)          as release 1.2          512 pins, outline
==============================  ======================  ======================

The release 1.2 figures are those of runs/release_1_2.rst, unchanged: setup
+21.4 ps and hold +7.5 ps on the SATURATED layout, power 67.7 mW and drop
0.68% at phase 0.

Own checks
----------

On each of the five layouts the scan shift passed through all eight chains,
and the floorplan check, the equivalence of the final netlist with its RTL
(the patched RTL for both ECOs and for the grade), the clock tree, SLVT,
stream budget, edge pin, Liberty and feed-point checks, the four-state reset
simulation, the row bench and the handshake check of the bench passed; the
spare distance check on the spare layout and on the grade, and the pin place
check against release 1.2 on the grade. The stream budget and the handshake
check of the grade ran at 833 ps.
