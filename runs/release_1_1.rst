Release 1.1
===========

Release 1.1 is commit 8e82a24: release 1.0 with the counter-clear ECO
(doc/eco.rst, runs/eco_counter_clear.rst). A clean clone of that commit, with
an empty build folder, ran ``make signoff RELEASE=1 THREADS=8``. It rebuilt
release 1.0 from the RTL and signed it off, then applied the ECO's patch to
a copy, synthesized it, built the ECO on the release 1.0 layout and signed
that off in the same way, each with a partial sign-off, the hand-off views,
the whole ``signoff run ... --release`` and every one of the project's own
checks. The target exited 0 after 92 minutes::

  PASS  faults       13 of 13 items passed, 557 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS esm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  PASS  frozen       7 of 7 items passed
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       2 of 2 items passed, 231 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS esm_counter_clear: 31 passed; not applicable: antenna, rebuilt, levels

Both layouts came out with the same checksums as the builds in which the
figures were recorded (final DEF d85f9865... for release 1.0, 8f0a29f4...
for the ECO). The ECO's record was written by a whole run of its own at
83b2460 (``SIGNOFF PASS``, 30 checks). ``make grid-phases`` then ran on the
ECO's layout.

Targets
-------

==============================  ======================  ======================  ======================
Target                          Limit                   Release 1.0             Release 1.1
==============================  ======================  ======================  ======================
setup, SS, func                 >= 0 at 943 ps          +37.0 ps                +30.9 ps
setup, SS, shift                >= 0 at 10 ns           +367.7 ps               +361.0 ps
hold, FF, func and shift        >= 0                    +7.2 ps                 +7.7 ps
utilization                     56% within 1 point      55.7%                   55.8%
cells                           at most 82,000          40,908 synthesized,     40,799 synthesized,
                                                        46,676 placed           46,846 placed
drop, phase 0                   at most 2% per rail     VDD 0.62%, VSS 0.68%    VDD 0.62%, VSS 0.68%
drop, worst phase               at most 2% per rail     VDD 1.72% (0.79),       VDD 1.72% (0.79),
                                                        VSS 1.71% (0.92)        VSS 1.71% (0.92)
clock insertion (own check)     at most 350 ps          263.2 ps SS, 160.1 FF   263.2 ps SS, 160.1 FF
clock skew (own check)          at most 80 ps           22.9 ps SS, 20.9 FF     22.8 ps SS, 20.8 FF
SLVT share (own check)          at most 25%             0 of 46,676             0 of 46,846
stream between copies (own)     915 ps setup, 8 hold    446.0 ps, 80.5 ps       445.9 ps, 80.6 ps
Liberty views (own check)       within 19 ps            5.6, 6.3, 6.1 ps        5.6, 6.4, 6.1 ps
power, TT, workload             (estimate)              67.7 mW                 67.7 mW
mutants                         85% and 70%             93.3%, 85%              93.3%, 90%
coverage                        90% lines, branches     100%, 100%              100%, 100%
cells added, removed (goals)    400, 320                                        316, 146
cells resized, moved (goals)    20, 0                                           1, 0
nets rerouted (goal)            1,000                                           700
router markers, DRC, LVS        none beyond stock       0, pass, pass           0, pass, pass
==============================  ======================  ======================  ======================

The worst setup path of release 1.1 at SS is the new framing counter logic
(``u_ingest/framing_count[0]`` to ``framing_count[9]``). The worst hold path
at FF is unchanged, from ``res_in_data[20]`` into the result chain.

Drop over the phases of the chip's grid, release 1.1
----------------------------------------------------

=====  ==========  ==========
Phase  VDD         VSS
=====  ==========  ==========
0      0.62%       0.68%
0.25   1.12%       0.85%
0.5    1.42%       1.26%
0.75   1.69%       1.54%
0.79   1.72%       1.58%
0.92   0.43%       1.71%
=====  ==========  ==========

The worst point is the MCS SRAM at every phase, as in release 1.0.

Own checks
----------

On each layout the scan shift passed through all eight chains, the
floorplan check, the equivalence of the final netlist with its RTL (the
patched RTL for the ECO), the clock tree, SLVT, stream budget, edge pin,
Liberty and feed-point checks, the four-state reset simulation, the row
bench (three random starts) and the handshake check of the bench (twelve
runs) all passed. The hand-off views of both layouts were written and read
back: every one of the 9,804 registers has an active clock edge in func and
in shift, and 1,039 slacks a mode compare equal.

Not run or not closed
---------------------

* The DRC deck ran on the default draw of 66 windows in each sign-off run.
  Seven more draws on release 1.0 have checked 180 of the 330 windows
  (runs/drc_draws.rst). The ECO's layout was checked on one draw of 66.
* A mutant of the second draw (the sticky bit of ``u_inversion.u_mul1``)
  can be shown at the ports but no case does yet (tb/README.rst).
* The SRAM views are typical-only, so slack through the SRAMs, power and the
  drop are estimates.
