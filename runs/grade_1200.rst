Speed grade esm_1200: plan, trial route and sign-off
====================================================

The runs that decided the 1.2 GHz grade (doc/plan.rst, "Speed grade
esm_1200"), in order. Each built the grade in build/esm_1200 from the RTL
with both patches applied (``make grade-patch``), the grade's constraints
(constraints/esm_1200) and the release flow on 8 threads.

grade_plan_place: synthesis and placement at 833 ps
---------------------------------------------------

Files of commit 9226c21, ``make grade-place SLVT_ROUNDS=0``, so that the
placement shows the logic before any SLVT swap. Synthesis gave 42,797 cells
(15,613 um2 with the SRAMs) and reported the clock met by its own estimate;
placement gave 45,638 cells at the release's outline. ``make
grade-plan-paths`` (runs/plan_1200_paths.txt) timed the placement: worst
-128.1 ps, TNS -1,472 ps, 35 failing ``clk`` endpoints of 31,034, all in the
Gram unit (27 on lane 2's products, 6 cross terms, 2 on lane 1). This is
the placement that the plan reads.

grade_trial_noslvt: a trial route of that placement
---------------------------------------------------

The same placement taken on to the final stage (``make grade-final
SLVT_ROUNDS=0``), to read timing after repair and the drop at 1.2 GHz before
the plan was written. The repair after the tree closed the placement's miss
by sizing, buffering and swaps between LVT and RVT (+9.1 ps after the tree,
+19.7 ps at global route, +22.3 ps on the router's extraction after the
route; the ECO stage changed nothing). A partial sign-off (``--only
parasitics,slack,electrical,power,ir``) gave:

=========================  ==========================
setup, SS, func            +28.0 ps
hold, FF                   +8.9 ps
power (TT, workload)       77.8 mW (release 1.2: 67.7)
drop, phase 0              0.77%
=========================  ==========================

``make grade-grid-phases`` on it gave 1.26%, 1.61%, 1.91%, 1.95% and 1.94%
on the worst rail at phases 0.25, 0.5, 0.75, 0.79 and 0.92, always at the
MCS SRAM. That layout was not kept (it has no SLVT cell by the plan's rule).

grade_layout: the grade as planned
----------------------------------

The flow of the release, SLVT swap on (``make grade-final``), with the files
of commit bc2c7aa. The swap took six rounds after detailed placement (35,
7, 3, 2, 1 and 1 failing endpoints; 381 cells, 0.8%), all on the cones of
the failing Gram ends; the repairs after it took some of those cells to
other sizes in LVT or RVT, so 177 SLVT cells stay in the final layout.
Global route left no overflow (2 gcell edges over the adjusted capacity,
with free tracks), the detailed route 0 violations, and the ECO stage found
no check failing (router extraction: setup +30.2 ps at SS, hold +9.5 ps at
FF). The spare set of release 1.2 went in by the same script: 37 groups, 703
cells. A second build of the same files in another folder gave the same
final DEF (sha256 6c902359e550f640).

grade_record: sign-off of that layout
-------------------------------------

``make grade-signoff RECORD=1`` at bc2c7aa on that layout, 30 minutes::

  SIGNOFF PASS esm_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the grade's 16 figures to runs/signoff.csv (committed in 6c26671).
The faults of the configuration are release items and ran in the release
run. The project's own checks all passed on the layout: scan shift through
the eight chains, the floorplan check, the equivalence of the final netlist
with the patched RTL, the clock tree, SLVT, the stream paths between two
copies at 833 ps, the edge pins and the pin places against release 1.2, the
Liberty views, the feed points, the four-state reset simulation, the spare
distance, the row bench and the handshake check at 833 ps.

=====================================  ====================================
Figure                                 Measured
=====================================  ====================================
setup, SS, func / shift                +35.3 ps at 833 ps / +361.7 ps
hold, FF, func and shift               +8.1 ps
clock insertion, SS / FF               270.1 ps / 167.4 ps
clock skew, SS / FF                    35.7 ps / 29.5 ps
SLVT (own check)                       177 of 49,911 logic cells, 0.4%
utilization                            57.0%
placed cells                           49,911 (703 spares)
power, TT, workload                    78.3 mW, of it 1.06 mW leakage
drop, phase 0                          0.77% on the worst rail
stream paths between two copies        326.4 ps setup slack at SS,
                                       101.4 ps hold slack at FF
Liberty views against the layout       2.4, 2.4 and 2.6 ps worst at SS,
                                       TT and FF
spare distance                         17.60 um (limit 20)
pin places                             512 signal pins and the outline as
                                       in release 1.2
router markers, DRC, LVS               0, pass, pass
=====================================  ====================================

Once the Gram unit's lanes were repaired, the worst setup path is in the
EESM unit, ``u_eesm/stage_threshold[1]`` to ``u_eesm/stage_limit[20]``
(+35.3 ps), followed by lane 3's products (``u_gram/lane_j[87]`` to
``g_lane[3].u_lane/product_qq[23]``, +38.0 ps). The worst hold path at FF is
between the Gram unit's operand registers, ``u_gram/operand_j[341]`` to
``u_gram/operand_i[258]`` (+8.1 ps).

grade_grid_phases: the drop at every phase
------------------------------------------

``make grade-grid-phases`` at 0e5ec6a on the same layout (final DEF
6c902359e550f640) read, on the worst rail, always at the MCS SRAM:

=======  ==========  ==========
Phase    VDD         VSS
=======  ==========  ==========
0        0.69%       0.77%
0.25     1.26%       0.96%
0.5      1.61%       1.42%
0.75     1.91%       1.75%
0.79     1.95%       1.79%
0.92     0.48%       1.94%
=======  ==========  ==========

All pass the 2% limit; the margin at phase 0.79 is 0.05 points (phase 0 from
grade_record).

grade_slvt_units: where the SLVT cells act
------------------------------------------

``make grade-slvt-units`` (scripts/slvt_units.tcl, after the sign-off)
follows the fan-out of each SLVT cell of the layout through combinational
cells to the registers, SRAM pins and ports that end it. All 177 drive ends
in the Gram unit, the cones that the plan gave SLVT: 143 only lane 2's
products, 14 only lane 1's, 6 only the Gram unit's own registers (cross
terms and operands), 9 lane 2's products and those registers, 1 lane 1's and
those registers, and 1 the products of all four lanes. Three also reach an
end outside the unit, through logic that it shares: one the inversion unit,
and two the vector store.

grade_drc_draws: further DRC draws on the grade
-----------------------------------------------

The sign-off of the grade ran the DRC deck on 66 of the die's 330 windows.
Seeds 1 to 6 of the draw ran on the same layout (final DEF
6c902359e550f640, GDS ab93fd25dee2349b), one at a time, with 3 cores at low
priority while the release run went on, each into a folder outside build/::

  signoff run signoff/esm_1200.toml --only drc --seed N -j 3 --out OUT/grade_drc_N      (N = 1 to 6)

Seeds 1 to 3 started at b8d1ee6 and seeds 4 to 6 at a1ad943; the layout
is that of bc2c7aa. The checksums of the final DEF and GDS were the same
before and after both series.
scripts/drc_windows.py found the square of each window cut (the square of
the 15 by 22 grid over the die, grown by 0.6 um, that the most of the cut's
shapes touch):

=======  =======  ===  =====  ==========  =============  =======  =======
Seed     Windows  New  Union  Violations  Stock markers  Verdict  Minutes
=======  =======  ===  =====  ==========  =============  =======  =======
default  66       66   66     none        45,506         pass     10.0
1        66       41   107    none        46,384         pass     19.1
2        66       27   134    none        46,071         pass     12.4
3        66       19   153    none        46,933         pass     11.8
4        66       14   167    none        45,395         pass     14.6
5        66       8    175    none        45,011         pass     11.8
6        66       8    183    none        47,407         pass     17.5
=======  =======  ===  =====  ==========  =============  =======  =======

No draw found a violation beyond the rules that stock blocks break; 147 of
the 330 windows of the grade are still unchecked.

