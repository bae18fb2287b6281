Release 1.5
===========

Release 1.5 is commit a24c102: release 1.2, the derivative esm_wide of
release 1.4 and the speed grade esm_1200 laid out again with its MCS store
18.09 um below the north edge (doc/plan.rst, "The MCS store lowered";
runs/grade_mcs.rst). A clean clone of that commit (/work/rel8), with an
empty build folder on a disk with nothing else writing to it, ran ``make
signoff RELEASE=1 THREADS=8`` once, from 08:28 to 12:09, and exited 0
after 221 minutes. The target first checked the disk::

  disk: 87 GB free on the disk of build/, 60 GB needed

It rebuilt release 1.0 from the RTL, the counter-clear ECO on it, the spare
layout and the metal-only change, and signed off each in turn with a
partial sign-off, the hand-off views, the whole ``signoff run ...
--release`` and every one of the project's own checks, then judged the
SATURATED layout at its five drop phases. Beside the first sign-off it built
the grade and the derivative from the RTL with their patches, and signed
them off after the chain with their drop phases::

  SIGNOFF PASS esm: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS esm_counter_clear: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS esm_spares: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS esm_status_saturated: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS esm_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS esm_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels

=====================  ======  ======  ========  ======  ================
Configuration          frozen  goals   faults    record  final DEF
=====================  ======  ======  ========  ======  ================
esm                    n/a     2 of 2  13 of 13  18/18   d85f98659f71b0d4
esm_counter_clear      7 of 7  7 of 7  2 of 2    18/18   8f0a29f444ef1d40
esm_spares             6 of 6  7 of 7  1 of 1    18/18   25d130878b235a38
esm_status_saturated   6 of 6  7 of 7  1 of 1    18/18   79f3d5ec5ef71dfd
esm_1200               n/a     2 of 2  4 of 4    18/18   6df175be80e1e4f7
esm_wide               n/a     5 of 5  5 of 5    19/19   ef8258aef4dc1f0f
=====================  ======  ======  ========  ======  ================

Every own check of the six passed. Five final DEFs came out at their
recorded checksums (runs/release_1_2.rst and runs/wide_record.rst), and the
grade's at that of its record run of this release (grade_1_5_record). The
grade's four faults were caught, among them the new grade_mcs_at_edge: the
store raised by its gap fails the floorplan check.

The drop at each layout's phases, on the worst rail, always at the MCS
store:

=======================  ====================================  ==============
Layout                   Phases judged in the run              Worst
=======================  ====================================  ==============
SATURATED                0.25, 0.5, 0.75, 0.79, 0.92           1.72% at 0.79
esm_1200                 0.1667, 0.25, 0.3333, 0.375, 0.4167   1.15% at 0.1667
esm_wide                 0.07, 0.19, 0.25, 0.5, 0.75,          1.06% at 0.19
                         0.39, 0.52, 0.79, 0.92
=======================  ====================================  ==============

Each list holds its layout's worst phase over the whole pitch
(runs/drop_sweep_*.txt). On the derivative, phase 0.19 of make's list read
1.0641% on VSS, 0.001 points above the sweep's worst (1.0631% at 0.25):
the sweep's steps of a twelfth miss the top of that curve by that much.

Disk
----

A sampler read the used space of the disk every 30 s. Before the run it
stood at 44.3 GB (the project's working build and scratch), and at its
peak, at 12:03, 87.4 GB, so the run itself took at most 43.2 GB. At
the end build/ held 43 GB. ``SIGNOFF_DISK_GB`` is 60, which leaves
about 17 GB above the measured need. The check was seen to fail with the
threshold set above the free space::

  FAIL 80 GB free on the disk of build/, and make signoff needs 500 GB
  make: *** [Makefile:410: disk-check] Error 1

CI
--

Right after the release run, with nothing else running, ``env HOME= CI=true
bash .ci/run`` on a clean clone of a24c102 passed its 28 steps in 14.4
minutes (12:10 to 12:24)::

  ci: 28 passed, 0 failed

Earlier, at 1987cdf and beside the grade's drop sweep and three DRC draws,
the same 28 steps took 18.7 minutes.
