Release 1.4
===========

Release 1.4 is commit 31f942a: release 1.2, the 1.2 GHz speed grade
esm_1200 of release 1.3 and the derivative esm_wide, the function of
release 1.2 at 943 ps in the turned outline (doc/plan.rst, "Derivative
esm_wide"; runs/wide_floorplan.rst and runs/wide_record.rst). A clean clone
of that commit (/work/rel7), with an empty build folder, ran ``make signoff
RELEASE=1 THREADS=8`` from 01:33. It rebuilt release 1.0 from the RTL, the
counter-clear ECO on it, the spare layout and the metal-only change, and
signed off each in turn with a partial sign-off, the hand-off views, the
whole ``signoff run ... --release`` and every one of the project's own
checks. Beside the first of those sign-offs it built the grade and the
derivative from the RTL with both patches (11 minutes for both). The chain
passed by 03:52::

  SIGNOFF PASS esm: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS esm_counter_clear: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS esm_spares: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS esm_status_saturated: 31 passed; not applicable: antenna, rebuilt, levels

=====================  ======  ======  ===========  ======  ==================
Configuration          frozen  goals   faults       record  final DEF
=====================  ======  ======  ===========  ======  ==================
esm                    n/a     2 of 2  13 of 13     18/18   d85f98659f71b0d4
esm_counter_clear      7 of 7  7 of 7  2 of 2       18/18   8f0a29f444ef1d40
esm_spares             6 of 6  7 of 7  1 of 1       18/18   25d130878b235a38
esm_status_saturated   6 of 6  7 of 7  1 of 1       18/18   79f3d5ec5ef71dfd
esm_1200               built                                6c902359e550f640
esm_wide               built                                ef8258aef4dc1f0f
=====================  ======  ======  ===========  ======  ==================

Every own check of the four passed. All six final DEFs came out with their
recorded checksums: the four of release 1.2 as in runs/release_1_2.rst, the
grade's as in runs/release_1_3.rst and the derivative's as in its record
run (wide_record at cadb0f3). It is the first release run on the one set of
constraints, which take ``clk``'s period from each configuration's design
file; the final DEFs show that nothing else changed.

The disk filled
---------------

At 04:19 the target exited 2 after 166 minutes. The disk filled while the
grade was being signed off: its whole sign-off stopped in the drc check,
writing the fifth window cut::

  RuntimeError: Write error on file: .../signoff/esm_1200/drc//window8.gds (errno=28)
  OSError: [Errno 28] No space left on device

and its own checks that wrote files (the shift simulation, the equivalence
check, the four-state simulation and the stamps of the others) failed on
the same error; the clock tree check, which writes nothing, passed as in the
grade's record. The derivative's sign-off never started. The space had gone
to this clone's build (27 GB), the project's working build (47 GB), DRC draws
run beside it (runs/drc_draws_1_4.rst) and scratch files of earlier work.
No check failed on its own account.

The scratch files, the working build's folders of the chain and the
intermediate databases of the chain in this clone were deleted, and the
grade's and the derivative's sign-offs were started again in the same
clone at 04:39 (``make grade-signoff RELEASE=1 THREADS=8``, then ``make
wide-signoff RELEASE=1 THREADS=8``), on the same final DEFs.

The grade and the derivative
----------------------------

Both passed under the release bars, with every own check and the drop at
their phases (the grade 04:39 to 05:16, the derivative 05:16 to 05:54)::

  SIGNOFF PASS esm_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS esm_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels

=====================  ======  ======  ===========  ======  ==================
Configuration          frozen  goals   faults       record  final DEF
=====================  ======  ======  ===========  ======  ==================
esm_1200               n/a     2 of 2  3 of 3       18/18   6c902359e550f640
esm_wide               n/a     5 of 5  5 of 5       19/19   ef8258aef4dc1f0f
=====================  ======  ======  ===========  ======  ==================

The derivative's five faults were caught: the MCS store turned fails the
floorplan check, an east pin moved fails the pin match, two west pins
swapped fail the pin order check, an M7 strap removed fails the feed point
check, and a spare group removed fails the spare distance check. Its goals
include the three of the turned outline (die area 31,279 um², width over
height 1.4991, height 144.45 um), and its record compared 19 figures with
the rows of wide_record. The grade's drop at its five phases and the
derivative's at its nine came out as in their record runs (worst 1.95% at
0.79 and 1.06% at 0.19).

So every configuration of the release has passed under the release bars
from one clean clone of 31f942a, but not in one run of the target: the
grade's and the derivative's sign-offs ran in a second and third make call
after the first one stopped on the full disk. The whole took from 01:33 to
05:54, of which the grade and the derivative took 37 and 38
minutes.

Power at TT on the sign-off workload, from these runs (doc/integration.rst):

====================  ===========  =========  ==========
Group, mW             Release 1.2  esm_1200   esm_wide
====================  ===========  =========  ==========
clock tree            3.55         4.04       3.59
sequential            10.11        12.03      9.97
combinational         9.32         11.67      9.34
SRAMs                 44.71        50.53      44.83
total                 67.69        78.27      67.73
====================  ===========  =========  ==========
