Release 1.2
===========

Release 1.2 is commit 4f60fff: release 1.1 with 703 spare cells
(runs/eco_spares.rst) and STATUS bit 3 SATURATED made in metal only on them
(runs/eco_status_saturated.rst). A clean clone of that commit, with an empty
build folder, ran ``make signoff RELEASE=1 THREADS=8``. It rebuilt release
1.0 from the RTL and signed it off, built and signed off the counter-clear
ECO on it, placed the spares on that layout, applied both patches to a copy,
connected the spares in metal, and signed off both new layouts in the same
way, each with a partial sign-off, the hand-off views, the whole ``signoff
run ... --release`` and every one of the project's own checks. The target
exited 0 after 165 minutes::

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
=====================  ======  ======  ===========  ======  ==================

All four layouts came out with the same checksums as the builds in which
their figures were recorded. The faults of the new configurations were
caught: ``spare_group_removed`` (a group taken out of the sparsest region
makes the distance check fail) and ``fix_cell_resized`` (one cell of the
metal-only layout resized fails frozen:base_layers). The record of each
configuration compared 18 figures with runs/signoff.csv: those of the two
new ones were written by spares_record at cdb29fb and fix_record at f7740c8.

Targets
-------

==============================  ======================  ======================  ======================
Target                          Limit                   Release 1.1             Release 1.2
==============================  ======================  ======================  ======================
setup, SS, func                 >= 0 at 943 ps          +30.9 ps                +21.4 ps
setup, SS, shift                >= 0 at 10 ns           +361.0 ps               +361.0 ps
hold, FF, func and shift        >= 0                    +7.7 ps                 +7.5 ps
setup and hold TNS              0                       0                       0
utilization                     56% within 1 point      55.8%                   56.0%
cells                           at most 82,000          46,846 placed           47,549 placed
drop, phase 0, worst rail       at most 2%              0.68%                   0.68%
drop, worst phase               at most 2%              1.72% (0.79)            1.72% (0.79)
clock insertion (own check)     at most 350 ps          263.2 ps SS, 160.1 FF   263.2 ps SS, 160.1 FF
clock skew (own check)          at most 80 ps           22.8 ps SS, 20.8 FF     22.8 ps SS, 20.8 FF
SLVT share (own check)          at most 25%             0                       0
stream between copies (own)     915 ps setup, 8 hold    445.9 ps, 80.6 ps       447.1 ps, 80.6 ps
Liberty views (own check)       within 19 ps            5.6, 6.4, 6.1 ps        5.6, 6.4, 6.1 ps
spare groups (own check)        20 um                                           18.17 um
mutants                         85% and 70%             93.3%, 90%              93.3%, 90%
coverage                        90% lines, branches     100%, 100%              100%, 100%
router markers, DRC, LVS        none beyond stock       0, pass, pass           0, pass, pass
==============================  ======================  ======================  ======================

Release 1.2 figures are those of the SATURATED layout, its spare distance
that of the spare layout (18.17 um with all 37 groups whole, the same with
the 35 that the change leaves whole). The worst setup path is the framing
counter, ``framing_count[0]`` to ``framing_count[9]``, 9.5 ps slower than in
release 1.1 because of the spare buffer's input; the worst hold path is the
stream input ``res_in_data[20]`` into the result chain.

``make grid-phases`` ran afterwards on the SATURATED layout of the same
checksum, at commit 288008f. The worst rail read 1.12%, 1.42%, 1.69%,
1.72% and 1.71% at phases 0.25, 0.5, 0.75, 0.79 and 0.92 of the assumed M8
grid, the same as on release 1.1.

Own checks
----------

On each of the four layouts the scan shift passed through all eight chains,
the floorplan check, the equivalence of the final netlist with its RTL (the
patched RTL for both ECOs), the clock tree, SLVT, stream budget, edge pin,
Liberty and feed-point checks, the four-state reset simulation, the row
bench (three random starts) and the handshake check of the bench (twelve
runs) all passed, and so did the spare distance check on the spare layout.
The hand-off views of every layout were written and read back, with every
one of the 9,804 registers clocked in func and in shift. The abstract and
pin list of both new layouts are byte-identical to those of release 1.1.

Not run or not closed
---------------------

* DRC: 150 of the 330 windows of the SATURATED layout and 189 of the spare
  layout were not checked by any draw, one window of the change among them
  (runs/drc_draws_1_2.rst).
* The change costs 13 masks (M1 to M7, V1 to V6), since its nets were routed
  on every signal layer.
* The spare set has no flip-flop.
* The SRAM views are typical-only, so slack through the SRAMs, power and the
  drop are estimates.
