Sign-off of the derivative esm_wide
===================================

``make wide-signoff RECORD=1 THREADS=8`` ran at cadb0f3 on the layout of
the plan (final DEF ef8258ae, the same as trial 3 of
runs/wide_floorplan.rst, rebuilt after the constraints took clk's period
from the design file). It took 55 minutes: the partial run for extraction
and LVS, the views, the whole sign-off (37 minutes), the project's own
checks and the drop at nine phases. Sign-off said::

  PASS  slack        36 of 36 items passed, 274 s
  PASS  drc          3 of 3 items passed, 872 s
  PASS  ir           2 of 2 items passed, 950 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       5 faults are planted only at a release; no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS esm_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote the derivative's rows of runs/signoff.csv. Every own check passed:
eight chains in the shift simulation, the floorplan check (utilization
55.7%), equivalence with the patched RTL, insertion and skew, SLVT, the
stream paths between two copies, east and west pins, pin order, Liberty,
feed points, spares, the four-state reset, the row bench and the register
handshake.

=======================================  ==========================  ====================
Figure                                   esm_wide                    Release 1.2
=======================================  ==========================  ====================
setup at SS, func (shift)                +29.4 ps (+310.7 ps)        +21.4 ps (+361.0 ps)
hold at FF, func and shift               +9.7 ps                     +7.5 ps
insertion at SS / FF                     264.4 / 155.6 ps            263.2 / 160.1 ps
skew at SS / FF                          28.0 / 18.5 ps              22.8 / 20.8 ps
stream paths between copies              +394.8 ps SS, +107.3 ps FF  +447.1 ps, +80.6 ps
die                                      216.540 x 144.450 um        144.342 x 216.540 um
utilization                              55.7%                       56.0%
placed cells (spares)                    46,915 (703)                47,549 (703)
SLVT cells                               0                           0
Liberty against layout, SS / TT / FF     9.2 / 9.6 / 8.6 ps          5.6 / 6.4 / 6.1 ps
spare distance                           16.83 um                    18.17 um
drop, phase 0 / worst of nine phases     1.00% / 1.06% (0.19, VSS)   0.68% / 1.72% (0.79)
power at TT (leakage)                    67.73 mW (1.05)             67.69 mW (1.05)
wire length                              367,963 um                  378,715 um
DRC, LVS                                 pass, 66 of 330 windows     pass
=======================================  ==========================  ====================

The worst drop at every phase is the MCS store at the foot of the row. The
worst hold end is on the fast corner in both modes (9.7 ps), and the worst
setup end at SS +29.4 ps. No timing repair was needed after the route.

Not run here: the faults of the derivative's configuration, which sign-off
plants only at a release (they were each seen to fail by hand: the MCS
store turned, an east pin moved, two west pins swapped, an M7 strap
removed and a spare group removed), and the DRC windows beyond the default
draw (runs/drc_draws_1_4.rst).
