The grade's MCS store lowered
=============================

Release 1.3's speed grade read 1.95% of drop at phase 0.79 of the assumed M8
grid, always at the MCS store against the north edge of the core. The plan
(doc/plan.rst, "The MCS store lowered") traces it to the length of M7 strap
between the store and its nearest feed, up to 18 um when the M8 strap above
the store has left the core, and lowers the store so that it is fed from
both sides at every phase. These are the runs that decided it.

First floorplan: half a pitch
-----------------------------

``MCS_TOP_GAP`` at 10.8 um, half a pitch of the grid, stopped in detailed
placement::

  [WARNING DPL-9532] 33 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_761_5_Right_2086.
  [ERROR DPL-0033] detailed placement checks failed during check placement.

The keep-outs block a pocket under 18 um above a macro, and the end caps of
the rows in the pocket stood under that blockage. The gap became 18.09 um
(67 rows), so that the pocket keeps its rows and holds logic.

Trial route
-----------

``make grade-final THREADS=8`` with the store 18.09 um down (snapped to
18.30 um) ran from the floorplan to the final stage in 99 seconds, with no
router marker, at 56.6% utilization and no SLVT cell. Sign-off's partial
run (``--only parasitics,slack,clocks,electrical``) on it::

  PASS  electrical   13 of 13 items passed, 286 s
  PASS  parasitics   3 of 3 items passed, 287 s
  PASS  slack        36 of 36 items passed, 288 s
  PASS  clocks       16 of 16 items passed, 827 s
  figures: period_ns=0.833 setup_slack_ns=0.032512 hold_slack_ns=0.005827

A second partial run with the shift bound on ``rst_n`` taken from the
design file (833 ps) gave +265.4 ps of shift setup at SS, the rest as
above. ``make grade-grid-sweep`` on that layout (16 phases, four partial
runs at a time, about 40 minutes) read at most 1.15%, on VDD at 0.1667 and on VSS
at 0.4167, always at the MCS store; the table is in the plan. Release 1.3's
layout read 0.77% to 1.95% at its six phases.

=========================  ============  ==============
Figure                     Release 1.3   Trial
=========================  ============  ==============
worst drop, phases judged  1.95% (0.79)  1.15% (0.1667)
setup at SS, func          +35.3 ps      +32.5 ps
hold at FF                 +8.1 ps       +5.8 ps
utilization                57.0%         56.6%
SLVT cells                 177           0
=========================  ============  ==============

The review of the plan and the trial (doc/design_review.rst, G1) found that
the spare distance check failed on the trial: 22.02 um from a cell at
(140.27, 35.50) um to group g26, whose planned centre lay inside the lower
SRAM of the east stack. With 32 area groups (``SPARE_COVER``) in place of
31 the farthest cell stands 18.13 um from a complete group::

  PASS spares: largest distance 18.13 um within the limit of 20 um

Only the final stage ran again for that (the spares go in after the ECO
stage), so the rest of the layout is the trial's.

Record run
----------

grade_1_5_record: ``make grade-signoff RECORD=1 THREADS=8`` at b99abb1
(the plan, review row and trial committed), 07:13 to 07:50, on the final
DEF 6df175be80e1e4f7 (GDS 3bd7adebc95f4776)::

  SIGNOFF PASS esm_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed: scan shift (8 chains), floorplan (56.6%), the
equivalence of the final netlist, the clock tree, SLVT (0 of 48,647 logic
cells), the stream budget between two copies, pins, Liberty against the
layout, the feed points, the four-state reset simulation, the spare
distance (18.13 um, 38 groups), the pin places of release 1.2, the row
bench and the handshake check at 833 ps. The drop at the grade's five
phases came out as on the trial, to the fourth decimal::

  phase 0.1667:
    drop/VDD: 1.1473 % (at most 2), 8.03 mV at u_mcs_store/u_sram/u_macro (117.205, 194.04)
  phase 0.4167:
    drop/VSS: 1.1457 % (at most 2), 8.02 mV at u_mcs_store/u_sram/u_macro (117.205, 194.424)

The record renewed the grade's rows of runs/signoff.csv:

========================  ==================  ==================
Figure                    Release 1.3         Release 1.5
========================  ==================  ==================
setup at SS (func)        +35.3 ps            +32.5 ps
setup at SS (shift)       +361.7 ps           +265.4 ps
hold at FF                +8.1 ps             +5.8 ps
clock insertion, SS / FF  270.1 / 167.4 ps    257.8 / 155.2 ps
clock skew, SS / FF       35.7 / 29.5 ps      25.4 / 20.3 ps
stream between copies     326.4 / 101.4 ps    361.6 / 88.0 ps
Liberty against layout    2.4 / 2.4 / 2.6 ps  2.6 / 2.7 / 2.8 ps
utilization               57.0%               56.6%
placed cells (spares)     49,911 (703)        48,647 (722)
SLVT cells                177                 0
power at TT               78.3 mW             77.5 mW
drop at phase 0           0.77%               1.09%
drop, worst judged phase  1.95% (0.79)        1.15% (0.1667)
========================  ==================  ==================

The shift setup fell because ``rst_n`` is now bounded at 833 ps in shift,
as in func (943 ps before). Hold at FF is the stream input
``res_in_data[43]`` into the result chain, 1.7 ps below release 1.2's
margin on the same kind of path. Drop at phase 0 rose, since the store no
longer lies 1 um from the northmost VDD strap at that phase, while the worst
phase fell by 0.80 points.

Drop over the whole pitch of the final layout
---------------------------------------------

``make grade-grid-sweep`` on the final DEF (runs/drop_sweep_1200.txt) gave
the trial's figures at every phase: at most 1.15%, VDD at 0.1667
(1.1473%) and VSS at 0.4167 (1.1457%), always at the MCS store, 0.55
points inside the aim of 1.70%. A first sweep of the final layout ran into
phase folders that still held the trial's reports: every partial run refused
its folder, and the table read the trial's reports and passed. The target
now empties each phase's folder before its run (1987cdf), so that a run that
stops early leaves no report and fails the table; the sweep was then run
again in full, six phases at a time.
