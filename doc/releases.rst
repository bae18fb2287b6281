Releases
========

Release 1.6
-----------

Release 1.6 mends the function at a ``SECTOR`` write and makes nine points
of the interface specification explicit. The write now acts on the loader,
``LOADED`` and COMPLETE from the end of its clearing cycle, so that a beat, a
completing frame or a pass start meets it wholly before or wholly after it
(doc/eco.rst, "SECTOR write mend"). The mend is a third patch,
eco/sector_write/sector_write.patch, after the counter-clear and SATURATED
patches, which stay as released, and it carries the specification's new
text and two directed testbench sequences. Both sequences fail on the
function of release 1.2 and pass on the mended one.

The three hand-off layouts are laid out again from their own syntheses of
the mended function, the 1.06 GHz one in the release's outline by the flow
of the grade and the derivative, with the spare set placed before the final
stage (doc/eco.rst). The ECO on release 1.0's layout, the spare layout and
the metal-only change are no longer built. Their scripts stay in the tree,
and they run at commit a24c102.

=====================================  ======================  ======================
Figure (1.06 GHz, grade, derivative)   Release 1.5             Release 1.6
=====================================  ======================  ======================
setup at SS, func                      +21.4, +32.5, +29.4 ps  +38.0, +44.0, +36.6 ps
hold at FF                             +7.5, +5.8, +9.7 ps     +6.5, +9.0, +9.2 ps
worst drop over the pitch              1.72, 1.15, 1.06%       1.72, 1.15, 1.05%
power at TT                            67.7, 77.5, 67.7 mW     67.6, 77.4, 67.5 mW
spare groups                           37, 38, 37              37, 38, 37
=====================================  ======================  ======================

Each layout passed a record run and then a run under the release bars,
one whole sign-off at a time in the working build, with every fault caught
(two new ones for the 1.06 GHz layout, whose own checks now include the
spare distance and the pin places), every own check and every drop phase
within 2% (runs/release_1_6.rst). No clean clone ran ``make signoff
RELEASE=1`` for this release.

Release 1.5
-----------

Release 1.5 lays the speed grade esm_1200 out again, to give its drop
margin at every phase of the assumed M8 grid. Release 1.3's layout read
1.95% at phase 0.79 (limit 2%), at the MCS store against the north edge of
the core, up to 18 um of M7 strap away from its nearest feed. The grade's
own arrangement (flow/macros_grade.tcl, set in flow/grade.mk) lowers the
store by 18.09 um, so that the M8 grid feeds it from both sides at nearly
every phase (doc/plan.rst, "The MCS store lowered"; runs/grade_mcs.rst;
review row G1 in doc/design_review.rst). The plan, the review and the
trial route were committed before the routed run. The grade places 32 area
groups of spares in place of 31, and its final DEF is 6df175be80e1e4f7.
Release 1.3's grade stays buildable from its commit (6c26671), and its
records stand as they are.

=========================  ============  ==============
Grade figure               Release 1.3   Release 1.5
=========================  ============  ==============
worst drop over the pitch  1.95% (0.79)  1.15% at 0.1667
setup at SS (func)         +35.3 ps      +32.5 ps
hold at FF                 +8.1 ps       +5.8 ps
utilization                57.0%         56.6%
SLVT cells                 177           0
power at TT                78.3 mW       77.5 mW
=========================  ============  ==============

The drop of the three hand-off layouts was judged over the whole pitch for
the first time, at every twelfth of it and at the phases where a strap
enters or leaves at either end (``make grid-sweep``, 16 phases each): the
SATURATED layout at most 1.72% (VDD, phase 0.79), the grade 1.15% (VDD at
phase 0.1667, and VSS 1.15% at 0.4167), and the derivative 1.06% (VSS,
phase 0.25; 0.19 of its list in make reads 0.001 points more), always at
the MCS store
(runs/drop_sweep_saturated.txt, runs/drop_sweep_1200.txt,
runs/drop_sweep_wide.txt). No phase of a released layout is over 2%. The
drop phases of ``make signoff`` hold each layout's worst phase, and the
SATURATED layout is now judged at its phases in the release run as well.

Two loose ends of the constraints were closed. The grade's 833 ps comes
from a patch of its design file (eco/grade_1200/period.patch), applied after
the two ECO patches, in place of an argument in the Makefile, and
constraints/esm_shift.sdc bounds ``rst_n`` at ``clk``'s functional period
from the design file, as func does (943 ps in the 1.06 GHz configurations as
before, 833 ps in the grade). The other five final DEFs keep their
checksums.

``make signoff`` now stops at its start when the disk of build/ has less
free space than the run needs (``SIGNOFF_DISK_GB`` = 60 GB), which was seen
to fail with the threshold set above the free space. The release run is
commit a24c102 (runs/release_1_5.rst): one uninterrupted ``make signoff
RELEASE=1 THREADS=8`` from a clean clone, 08:28 to 12:09, gave ``SIGNOFF
PASS`` under the release bars for esm, esm_counter_clear, esm_spares,
esm_status_saturated, esm_1200 and esm_wide, with every fault caught (the
grade's new one among them), every own check passing, every drop phase
within 2% and every final DEF at its recorded checksum. Its build folder
took at most 43.2 GB of disk at the peak.

The grade's new layout was checked by DRC in its record run and three
further draws, 148 of its 330 windows (runs/drc_draws_1_5.rst);
the 220 windows of release 1.3's draws were of the old layout.

Release 1.4
-----------

Release 1.4 adds the derivative esm_wide for rows no taller than 150 um. It
is the function of release 1.2 (the release RTL with both ECO patches, which
make applies to a copy) closed at 943 ps in a turned die of 216.540 by
144.450 um (31,279 um², 1.4991 times as wide as tall), with release 1.2's
pin order on every edge. No RTL or bench changed. The eight SRAMs stand in
one row against the north edge, the read registers of each beat are held to
a region below its channel, and the M7 grid is denser over the SRAMs. The
floorplan was planned from the data flow and tried in three arrangements
on trial routes before the first routed run (doc/plan.rst, "Derivative
esm_wide", runs/wide_floorplan.rst, and rows W1 to W5 of
doc/design_review.rst). Its configuration is signoff/esm_wide.toml with the
locked signoff/esm_wide.limits.toml, its settings are in flow/wide.mk and it
builds in build/esm_wide.

The release's floorplan, grid and constraint scripts now serve both
outlines. The macro arrangement and the extra M7 straps of each outline are
files of their own, and every configuration reads the one set of
constraints in constraints/, which takes ``clk``'s period from the
configuration's design file and bounds ``rst_n`` and the ``hclk`` to
``clk`` crossing at one period. The grade's own copies of the constraints
were removed. Every earlier configuration still builds to its recorded
final DEF checksum.

The derivative's record run at cadb0f3 (wide_record, runs/wide_record.rst)
gave ``SIGNOFF PASS`` with every own check passing, and its figures are
those of the README's table. The drop reached at most 1.06% (VSS, phase
0.19) over nine phases of the assumed M8 grid besides phase 0, always at
the MCS store, which leaves 0.94 points of margin.

The release run is commit 31f942a (runs/release_1_4.rst). ``make signoff
RELEASE=1 THREADS=8`` started from a clean clone at 01:33, rebuilt all six
layouts with every final DEF at its recorded checksum, and by 03:52 gave
``SIGNOFF PASS`` under the release bars for esm, esm_counter_clear,
esm_spares and esm_status_saturated, every fault caught and every own check
passing. At 04:19 the target exited 2, because the disk filled while the
grade was being signed off (errno 28 in the drc check, then in the own
checks that write files). No check failed on its own account. Once space
had been freed, ``make grade-signoff RELEASE=1`` and ``make wide-signoff
RELEASE=1`` ran in the same clone on the same final DEFs and gave ``SIGNOFF
PASS`` for esm_1200 and esm_wide by 05:54, with every fault caught (the
derivative's five among them), every own check passing and the drop within
2% at every judged phase. Every configuration therefore passed from one
clean clone of 31f942a, but in three make calls rather than one.

The power at TT on the sign-off workload, split by group, comes from this
run (doc/integration.rst, "Power"):

====================  ===========  =========  ==========
Group, mW             Release 1.2  esm_1200   esm_wide
====================  ===========  =========  ==========
clock tree            3.55         4.04       3.59
sequential            10.11        12.03      9.97
combinational         9.32         11.67      9.34
SRAMs                 44.71        50.53      44.83
total                 67.69        78.27      67.73
====================  ===========  =========  ==========

Eighteen further DRC draws ran on the three hand-off layouts
(runs/drc_draws_1_4.rst), and none found a marker beyond the rules that
stock blocks break. Two more draws, seed 11 on the grade and on the
derivative, stopped when the disk filled and are not counted. The windows
of each layout, with the draws that checked them, are listed in
runs/drc_windows_saturated.txt, runs/drc_windows_1200.txt and
runs/drc_windows_wide.txt. A window counts as over an SRAM when at least
half of it lies on an SRAM or its 2 um halo. Most of the other unchecked
windows lie along the die's edges.

====================  =====  ==============  =========  ==============
Layout                Draws  Checked of 330  Unchecked  Over an SRAM
====================  =====  ==============  =========  ==============
SATURATED             14     228             102        74
esm_1200              12     220             110        79
esm_wide              8      191             139        97
====================  =====  ==============  =========  ==============

Left open:

* The DRC windows above that no draw has checked.
* The drop was judged at nine phases chosen from the outline and the MCS
  store's place, not over the whole pitch.
* Hold at FF has +9.7 ps of margin on the derivative.
* The placer closes the derivative's read-register regions (24 by 8.1 um,
  48% full) to every other cell, so they are kept small.
* The release run needed three make calls.

Release 1.3
-----------

Release 1.3 adds the speed grade esm_1200, the function of release 1.2
(both ECO patches, applied to a copy by make) closed with ``clk`` at 833 ps
at SS in release 1.2's die, pin order and pin positions. No RTL or bench
changed. The grade has its own configuration (signoff/esm_1200.toml with the
locked signoff/esm_1200.limits.toml), design file, build folder
(build/esm_1200) and hand-off views (``make grade-views``). At this release
its constraints were copies of the release's in a folder of their own, with
``clk`` at 833 ps, and release 1.4 merged them into the one set. The flow is
the release's, with ``SLVT_ROUNDS`` (which bounds the SLVT swap and stays
at 20) and the pin reference flow/esm_1_2_pins.txt added.

The plan (doc/plan.rst, "Speed grade esm_1200") came from the grade's
placement at 833 ps, which had 35 failing ends, all in the Gram unit. The
flow's SLVT swap after detailed placement and the repair closed them and
left 177 SLVT cells. The grade keeps the release's macro places, grid and
clock tree settings, and carries release 1.2's spare set, placed by the
same script (runs/grade_1200.rst).

The release run is commit 6c26671 (runs/release_1_3.rst). ``make signoff
RELEASE=1`` from a clean clone gave ``SIGNOFF PASS`` under the release bars
for the four release 1.2 configurations and esm_1200, every fault caught
(the grade's three among them), every own check passing and all five final
DEFs at their recorded checksums, in 166 minutes on 8 threads. The grade's
figures come from its record run at bc2c7aa (grade_record) on the same
final DEF.

The drop on the worst rail, always at the MCS SRAM, from grade_grid_phases
at 0e5ec6a (phase 0 from grade_record):

=======  ======  ======
Phase    VDD     VSS
=======  ======  ======
0        0.69%   0.77%
0.25     1.26%   0.96%
0.5      1.61%   1.42%
0.75     1.91%   1.75%
0.79     1.95%   1.79%
0.92     0.48%   1.94%
=======  ======  ======

The phases just after the southmost VDD and VSS straps leave the south end,
0.73 and 0.86 for this die (``scripts/m8_sources.py --edge-phases``), were
judged once outside make at 31f942a (grade_edge_phases). They gave 1.88% and
1.85% on the grade and 1.65% and 1.63% on the SATURATED layout, both below
the worst phase.

Six further DRC draws on the grade (grade_drc_draws) found no marker beyond
the stock rules and brought its checked windows to 183 of 330 at this
release. Release 1.4's draws raised that to 220.

Left open:

* The drop reaches 1.95% at phase 0.79 against the 2% limit, at the MCS SRAM,
  whose power is an estimate. The grid was kept as it is (doc/plan.rst), so
  the margin is 0.05 points.
* Utilization is 57.0%, at the edge of 56% within 1 point.
* Hold at FF has +8.1 ps of margin, between the Gram unit's operand
  registers.
* The DRC windows of the grade that no draw has checked.

Release 1.2
-----------

Release 1.2 is release 1.1 with spare cells and one function added in metal
only on them (doc/eco.rst). rtl/, constraints/ and flow/ are those of
release 1.0.

* 703 spare cells in 37 groups (inverters, buffers, two- and three-input
  NAND, NOR, AND and OR, AOI and OAI, XOR, a multiplexer and a tie cell a
  group) were placed in free sites of the release 1.1 layout, denser in the
  control logic, with every logic cell within 18.17 um of a complete group.
  No cell of release 1.1 moved (runs/eco_spares.rst).
* ``STATUS`` bit 3 SATURATED reads 1 while ``FRAMING`` or ``DROPPED`` holds
  0xFFFF. Its patch applies after the counter-clear patch. The layout change
  connects seven spares (six gates of group g34 and the buffer of g36) and
  changes 25 nets, of which 7 are new, 16 gained or lost a pin and two were
  moved by the router. No cell is added, removed, moved or resized, and the
  base layers are those of the spare layout (runs/eco_status_saturated.rst).

The release run is commit 4f60fff (runs/release_1_2.rst). ``make signoff
RELEASE=1`` from a clean clone rebuilt release 1.0 from the RTL and the
counter-clear ECO, the spare layout and the metal-only change on it, and in
165 minutes gave ``SIGNOFF PASS`` under the release bars for all four,
their frozen tables and goals included, with every fault caught and every
own check passing. The record rows of the two new configurations were
written by spares_record at cdb29fb and fix_record at f7740c8, and their
goals were committed before the runs that judge them (a29e3ad and af31c70).

The metal-only change moved the worst setup path, the framing counter, to
+21.4 ps, 9.5 ps slower than in release 1.1 because of the spare buffer's
input. ``make grid-phases`` on the SATURATED layout at 288008f
(grid_phases_1_2) read 1.12%, 1.42%, 1.69%, 1.72% and 1.71% on the worst
rail at phases 0.25, 0.5, 0.75, 0.79 and 0.92, as in release 1.1. Further
DRC draws (runs/drc_draws_1_2.rst) checked 180 of the 330 windows of the
SATURATED layout and 141 of the spare layout, with no marker beyond the
stock rules. The change differs from the spare layout on 13 mask layers
(M1 to M7 and V1 to V6), since its nets were routed on every signal layer.

Also closed: the mutant in the sticky bit of the inversion unit's second
multiplier, which survived the seed 7 mutant draw, is killed by a near-tie
operand pair in case ``steps`` (tb/README.rst).

Left open:

* The spare set has no flip-flop, so a fix that needs a register still needs
  new base layers.
* The metal-only change costs 13 masks. A route held to the lower layers was
  not tried.
* Hold at FF has +7.5 ps of margin, on the stream input ``res_in_data[20]``
  into the result chain, and setup at SS +21.4 ps on the framing counter.
* At this release 150 windows of the SATURATED layout were unchecked (102
  after release 1.4), among them one square of the change and 9 with spare
  cells, and 189 of the spare layout, which had four draws.

Release 1.1
-----------

Release 1.1 is release 1.0 with the counter-clear ECO made on its signed-off
layout. A write to ``FRAMING`` or ``DROPPED`` now clears that counter
(doc/eco.rst). The change is a patch in eco/counter_clear that make applies
to a copy, and rtl/, constraints/ and flow/ are those of release 1.0. The
ECO added 316 cells, removed 146, resized one and moved none, and rerouted
700 nets, against goals of 400, 320, 20, 0 and 1,000
(runs/eco_counter_clear.rst).

The release run is commit 8e82a24 (runs/release_1_1.rst). ``make signoff
RELEASE=1`` from a clean clone rebuilt release 1.0, built the ECO on it and
gave ``SIGNOFF PASS`` under the release bars for both in 92 minutes, with
every fault caught and every own check passing. The ECO's record was
written at 83b2460 (eco_record).

=============================  ===================  ===================
Figure                         Release 1.0          Release 1.1
=============================  ===================  ===================
setup at SS, func / shift      +37.0 / +367.7 ps    +30.9 / +361.0 ps
hold at FF                     +7.2 ps              +7.7 ps
utilization                    55.7%                55.8%
cells synthesized, placed      40,908, 46,676       40,799, 46,846
clock insertion at SS / FF     263.2 / 160.1 ps     263.2 / 160.1 ps
clock skew at SS / FF          22.9 / 20.9 ps       22.8 / 20.8 ps
stream paths, SS / FF slack    446.0 / 80.5 ps      445.9 / 80.6 ps
Liberty views, SS / TT / FF    5.6 / 6.3 / 6.1 ps   5.6 / 6.4 / 6.1 ps
power at TT, workload          67.7 mW              67.7 mW
mutants, all and control       93.3%, 85%           93.3%, 90%
=============================  ===================  ===================

The drop is that of release 1.0. The worst setup path is the new framing
counter logic, and the worst hold path is unchanged.

Also closed: the hand-off SDC of shift clocks every register of the block
in a fresh session with the views (doc/integration.rst), and seven more DRC
draws on release 1.0 checked 180 of the die's 330 windows with no marker
beyond the stock rules (runs/drc_draws.rst).

The ECO's layout had one DRC draw of 66 windows at this release. One
mutant, in the sticky bit of the inversion unit's second multiplier, could
be shown at the ports, but no case did so until release 1.2.

Release 1.0
-----------

Release 1.0 is the block built from rtl/, at commit 1754d35
(runs/release_1_0.rst). The outline, 144.342 by 216.540 um, was fixed at
04cc862 (runs/closure_outline.rst). ``make signoff RELEASE=1`` from a clean
clone rebuilt the block from the RTL through the ECO stage and the final
stage, wrote the hand-off views and gave ``SIGNOFF PASS`` under the release
bars in 29.5 minutes, with every fault caught and every own check passing.
The figures were recorded by a whole run of their own at edcd246
(signoff_record) on a layout of the same final DEF checksum.

Its figures are in the table of release 1.1. The clock slew at the
registers is 33.1 ps at TT, the SRAMs take 44.7 mW of the power, and line
and branch coverage are 100%. The drop reads 0.62% (VDD) and 0.68% (VSS)
at phase 0 and at most 1.72% (VDD, phase 0.79) and 1.71% (VSS, phase
0.92), always at the MCS SRAM.

Closed in this release: the die is 1.5 times as tall as wide, the crossing
from ``hclk`` to ``clk`` is bounded at one ``clk`` period with its data held
from a request until its acknowledge falls, each own check is seen to fail
on a bad input, an ECO stage runs after the route, the drop holds 2% at
every judged phase of the assumed M8 grid, and the hand-off folder is
complete.

Left open:

* The SRAMs have typical-only timing views and estimated power, so slack on
  SRAM paths, power and drop are estimates.
* The drop rests on an assumed chip grid of M8 pairs every 21.6 um, at any
  phase (doc/integration.rst).
* Hold at FF has +7.2 ps of margin, on a stream input into the result chain.
* In shift, the hold check on the data pins of the core-side handshake
  registers is removed (constraints/esm_shift.sdc), and OpenSTA times shift
  through the kit's clock gates only in part.
* No metal density fill is inserted.
* The DRC deck ran on the default draw of 66 of the die's 330 windows.

Release 1.1 closed the shift timing through the clock gates in the hand-off
SDC, and later draws raised the DRC coverage. The other points stay open in
every later release.
