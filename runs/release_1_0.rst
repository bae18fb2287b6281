Release 1.0
===========

Release 1.0 is commit 1754d35. A clean clone of that commit, with an empty
build folder, ran ``make signoff RELEASE=1 THREADS=8``. It rebuilt the block
from the RTL through the ECO stage and the final stage, ran a partial
sign-off (extraction and the GDS trace), wrote the hand-off views, ran the
whole ``signoff run signoff/esm.toml --release`` and then every one of the
project's own checks. The target exited 0 after 29.5 minutes::

  PASS  faults       12 of 12 items passed, 63 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS esm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The figures were recorded in runs/signoff.csv by a whole run of their own
at edcd246 (``SIGNOFF PASS``, 29 checks), since a release run only compares
with the record. That run and the release read the same layout: the flow
repeats exactly at a fixed thread count, and the final DEF of both has the
same checksum. ``make grid-phases`` then ran on the release layout, and
``make picture PICTURE_DEF=build/esm/final.def`` drew release_1_0.png.

Targets
-------

==============================  ======================  ==================================
Target                          Limit                   Release 1.0
==============================  ======================  ==================================
setup, SS, func                 >= 0 at 943 ps          +37.0 ps
setup, SS, shift                >= 0 at 10 ns           +367.7 ps
hold, FF, func and shift        >= 0                    +7.2 ps
die                             1.5 x width, one row    144.342 x 216.540 um, 31,256 um²
die area (goal)                 at most 31,300 um²      31,256 um²
utilization                     56% within 1 point      55.7%
cells                           at most 82,000          40,908 synthesized, 46,676 placed
pass cycles x lanes / 126,976   at most 1.02            1.0037 (31,860 cycles)
drop, phase 0                   at most 2% per rail     VDD 0.62%, VSS 0.68%
drop, worst phase               at most 2% per rail     VDD 1.72% (0.79), VSS 1.71% (0.92)
clock insertion (own check)     at most 350 ps          263.2 ps SS, 160.1 ps FF
clock skew (own check)          at most 80 ps           22.9 ps SS, 20.9 ps FF
clock slew at registers, TT     at most 60 ps           33.1 ps
SLVT share (own check)          at most 25%             0 of 46,676 logic cells
power, TT, workload             (estimate)              67.7 mW, 44.7 mW of it in SRAMs
mutants                         85% and 70%             93.3% (28 of 30), 85% (17 of 20)
coverage                        90% lines, branches     100%, 100%
router markers, DRC, LVS        none beyond stock       0, pass, pass
==============================  ======================  ==================================

The worst setup path at SS runs in the inversion unit's first multiplier
(``u_inversion/u_mul0/operand_b_0[3]`` to ``partial_low[27]``). The worst
hold path at FF runs from ``res_in_data[18]`` to the result chain's port
flop ``u_chain/stage_data[18]``.

Drop over the phases of the chip's grid
---------------------------------------

The assumed M8 pairs, every 21.6 um, were moved south by a share of their
pitch. Past 0.80 the northmost VDD strap leaves the top of the block, and
past 0.92 the VSS one, so 0.79 and 0.92 are the worst phases for the SRAMs
at the top. The worst point is the MCS SRAM at every phase.

=======  ========  ========
Phase    VDD       VSS
=======  ========  ========
0        0.62%     0.68%
0.25     1.12%     0.85%
0.5      1.42%     1.26%
0.75     1.69%     1.54%
0.79     1.72%     1.58%
0.92     0.43%     1.71%
=======  ========  ========

Phase 0 is the whole sign-off run, the others ``make grid-phases`` (7.4
minutes, five runs of three threads). Each of the 420 feed points at a phase
stands where an M8 strap crosses an M7 strap of its net. The current of each
M7 strap is in doc/integration.rst.

Views
-----

``make views`` wrote build/esm/views/ from the partial run, and again after
the whole run, whose report lists the same final DEF, GDS and constraints:
esm.gds, esm.lef, esm_pins.txt, esm_ss.lib, esm_tt.lib, esm_ff.lib, esm.v,
esm.def, esm.odb, esm_ss.spef, esm_tt.spef, esm_ff.spef, esm_func.sdc and
esm_shift.sdc (601 MB). Both SDC files read back with the netlist and the
SPEF in OpenSTA with the worst slack of every path group and port equal to
the project's own constraints on the DEF::

  ok func SS worst setup slack: 37.039 ps with constraints/esm_func.sdc, 37.039 with esm_func.sdc
  ok func FF worst hold slack: 6.623 ps with constraints/esm_func.sdc, 6.623 with esm_func.sdc
  ok func: 1039 slacks compared, 0 differ
  ok shift: 1039 slacks compared, 0 differ

The Liberty views against the routed block, port by port, at each corner,
allowing 19 ps::

  ok SS: 499 ports compared, 0 differ by more than 19.0 ps   (worst 5.6 ps)
  ok TT: 499 ports compared, 0 differ by more than 19.0 ps   (worst 6.3 ps)
  ok FF: 499 ports compared, 0 differ by more than 19.0 ps   (worst 6.1 ps)

The stream paths between two abutted copies, timed on the views::

  ok ss setup: 404 edges of 202 pairs, 0 failing, worst slack 446.0 ps
  ok ff hold: 404 edges of 202 pairs, 0 failing, worst slack 80.5 ps

The east-west pin match::

  ok lef: every east stream pin has the offset, layer and shape of its west counterpart
  ok def: every east stream pin has the offset, layer and shape of its west counterpart
  ok lef and def: the same outline and pin shapes

Own checks
----------

All passed: the scan shift of the final netlist (``chains: 8 passed, 0
failed``, 1,224 or 1,225 flops each), the floorplan check, the equivalence
of the final netlist with the RTL, the clock tree, SLVT share, stream
budget, pin match, Liberty comparison and feed-point checks, the four-state
reset simulation, the eight-block row bench from three random starts, and
the handshake check of the RTL bench in all twelve runs.

Not checked
-----------

The SRAMs have typical-only timing views and estimated power, so slack on
SRAM paths, the power and the drop are estimates. The drop rests on the
assumed chip grid (M8 pairs every 21.6 um), not on the chip's own. No metal
density fill was inserted, and the sign-off command does not ask for it. In
shift, OpenSTA passes no edge through the kit's clock gates with their test
enable held high, so the shift SDC read-back compares like for like on that
reduced timing only. The DRC deck ran on 66 of the die's 330 windows, as the
sign-off command draws them; no other draw (--seed) was run.
