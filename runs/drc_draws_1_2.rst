DRC draws on the layouts of release 1.2
=======================================

Release 1.2 has two new layouts, the spare layout (build/esm_spares, release
1.1 with 703 spare cells in 37 groups) and the SATURATED layout
(build/esm_status_saturated, the spare layout with seven spares connected in
metal). The sign-off of each ran the DRC deck on 66 of the die's 330
windows. Three more draws were run on each layout, together with the
default draw, and then seeds 4 to 7 on the SATURATED layout alone. The
first run started at commit 5790509 and seed 4 at 67b7e30, and other
commits landed while the runs went on. Every run had 4 cores, one run at a
time, while the machine ran other jobs. Each wrote to a folder outside
build/::

  signoff run signoff/esm_spares.toml --only drc -j 4 --out OUT/spares_drc_default
  signoff run signoff/esm_spares.toml --only drc --seed N -j 4 --out OUT/spares_drc_N      (N = 1 to 3)
  signoff run signoff/esm_status_saturated.toml --only drc -j 4 --out OUT/status_saturated_drc_default
  signoff run signoff/esm_status_saturated.toml --only drc --seed N -j 4 --out OUT/status_saturated_drc_N      (N = 1 to 7)

Before each of the first eight runs the layout's final DEF and GDS were
checked to be at least three minutes old and of constant size. Before each
of seeds 4 to 7 their checksums were compared with the table below. The
checksums were taken before and after every run. They did not change
during any run, and they match the inputs that every report.json lists.
The SATURATED layout is the build of d3d9895 with the spare buffer of
group g36 (runs/eco_status_saturated.rst).

==========  ===========  ================================================================
Layout      File         SHA-256
==========  ===========  ================================================================
spares      final.def    25d130878b235a382b532b752287b521d1189407e95c5037265032405f21a1e9
spares      final.gds    5fb66686037399a635acea3d9df0876d7c526a1f843910f6f889dd2a49337d87
SATURATED   final.def    79f3d5ec5ef71dfdaaf9327646c633c207856343c2335c3c88f134c174029008
SATURATED   final.gds    ece09ed7de2a0be075e5e72dc9e9cd9a79d0e40a3e6d604cd3890dcf3bfcad15
==========  ===========  ================================================================

A run with ``--only`` ends with ``SIGNOFF PARTIAL``, so each draw is judged
by the status of the drc check in report.json.

Windows
-------

The square of each drc/windowK.gds was found as in "Further DRC and mutant
draws on release 1.0", section "Reading the windows": the square of the 15
by 22 grid whose zone, grown by 0.6 um, every shape of the cut touches. In
all 792 cuts that square was unique. It touched every shape but at most 32,
and the next best square touched at most 84% of them.

A window holds spare cells when the box of any ``spare_`` instance, from
its place in the final DEF and its size in the kit's LEF, touches the
square. A window holds the change when a wire, via or patch of one of the
23 nets that status_saturated.rpt lists as rerouted (from the NETS section
of the SATURATED DEF), or one of the seven used spares, touches the square.
One of the 23, ``_12710_``, the register's old D net, has no wiring left.
The two neighbours that the router also moved, ``_00160_`` and ``net4515``,
lie in the same squares. As a cross-check, the top-level shapes that differ
between the two GDS files (below) touch exactly the same 11 squares.

Results
-------

No draw found a violation beyond the stock rules, and the check passed in
all twelve. Minutes are wall-clock time for the whole run. The spare and
change columns count the windows of the draw that hold spare cells or the
change.

==========  =======  =======  ===  =====  ==========  =============  ======  ======  =======  =======
Layout      Seed     Windows  New  Union  Violations  Stock markers  Spare   Change  Verdict  Minutes
==========  =======  =======  ===  =====  ==========  =============  ======  ======  =======  =======
spares      default  66       66   66     none        46,942         26              pass     11.8
spares      1        66       35   101    none        47,587         24              pass     11.1
spares      2        66       25   126    none        48,487         23              pass     11.0
spares      3        66       15   141    none        47,888         25              pass     10.5
SATURATED   default  66       66   66     none        46,954         26      5       pass     11.1
SATURATED   1        66       35   101    none        47,605         24      7       pass     11.3
SATURATED   2        66       25   126    none        48,499         23      6       pass     11.3
SATURATED   3        66       15   141    none        47,892         25      4       pass     10.5
SATURATED   4        66       15   156    none        46,907         25      5       pass     10.2
SATURATED   5        66       8    164    none        46,508         32      3       pass     11.9
SATURATED   6        66       10   174    none        47,362         25      5       pass     11.5
SATURATED   7        66       6    180    none        47,124         21      6       pass     13.0
==========  =======  =======  ===  =====  ==========  =============  ======  ======  =======  =======

The default draw and seeds 1 to 3 drew the same 66 squares on both
layouts. Every draw but seed 5 drew the same squares as on release 1.0,
so the draw hardly follows the changes made since. Seed 5 drew (3, 12), a
square with spare cells that seed 4 had already drawn, in place of (2, 6),
which the default draw and seed 1 had drawn, so the union after each seed
is the same as on release 1.0.

The stock markers of the default draw differ between the three layouts in
five rules. Every LIG.LISD.S.7 and V0.S.1 marker that release 1.0 lacks
lies inside a spare cell. The M4.S.5, M5.S.5 and V5.M6.AUX.2 markers differ
where the wiring changed. Against the spare layout, the SATURATED layout
lost 1 to 3 markers and gained 6 to 21 in each of the four draws that
both had, all M4.S.5 and V5.M6.AUX.2, and every one of them lies in a
square that holds the change.

=============  ===========  ======  =========
Rule           Release 1.0  Spares  SATURATED
=============  ===========  ======  =========
LIG.LISD.S.7   22           82      82
M4.S.5         1,027        1,041   1,045
M5.S.5         182          180     180
V0.S.1         37           52      52
V5.M6.AUX.2    6,033        6,044   6,052
all 12 rules   46,844       46,942  46,954
=============  ===========  ======  =========

Seeds 4 to 7 have no run on the spare layout, so they were compared with
the same seeds on release 1.0. In seeds 4, 6 and 7 the markers differ in
the same five rules as in the default draw. Every LIG.LISD.S.7 and V0.S.1
marker gained lies inside a spare cell. Of the M4.S.5, M5.S.5 and
V5.M6.AUX.2 markers that differ, all but 6, 5 and 2 lie in squares of the
change, and the others in spare cells or in other squares. Seed 5 differs
from release 1.0 in ten rules, because one of its squares differs.

Cover of the spares and the change
----------------------------------

The default draw and seeds 1 to 3 checked 141 distinct windows of the 330
(42.7% of the die) on each layout. Seeds 4 to 7 brought the SATURATED
layout to 180 (54.5%), the same 180 squares that the eight draws on
release 1.0 reached.

64 squares hold spare cells. A group lies wholly in checked squares when
every square that one of its cells touches was checked.

=================================================  ==========  ==========
Cover                                              Spares      SATURATED
=================================================  ==========  ==========
windows checked, of 330                            141         180
squares with spare cells checked, of 64            50          55
spare cells touching a checked square, of 703      585         646
groups wholly in checked squares, of 37            26          28
groups partly in checked squares                   5           6
groups in no checked square                        6           3
=================================================  ==========  ==========

On the spare layout the groups g03, g05, g07, g12, g21 and g23 lie in no
checked square. The 14 squares with spare cells that no draw checked there
are, as (column, row) from the south-west corner: (1, 2), (2, 17),
(3, 12), (3, 14), (4, 2), (9, 0), (9, 16), (10, 8), (11, 10), (11, 17),
(12, 10), (12, 16), (12, 17) and (12, 19).

On the SATURATED layout seeds 4 to 7 reached five of them: (3, 12) and
(11, 17) in seed 4, (11, 10) and (12, 16) in seed 5, and (9, 0) in seed 6.
Groups g05 and g21 now lie wholly in checked squares and g07 in part.
Groups g03, g12 and g23 still lie in no checked square, and g02, g07, g16,
g22, g30 and g34 only in part. The 9 squares with spare cells that remain
unchecked are (1, 2), (2, 17), (3, 14), (4, 2), (9, 16), (10, 8),
(12, 10), (12, 17) and (12, 19).

The change lies in 11 squares. The default draw and seeds 1 to 3 checked
9 of them, and seed 6 added (7, 3). Only (4, 2) remains unchecked. Every
used spare lies in a checked square.

========  ==========================  =====================================================
Square    Draws                       Content
========  ==========================  =====================================================
(4, 2)    none                        ``_09671_``, ``spare_g34_low``
(4, 3)    1                           used OAI22 and AND3 of g34, seven nets
(4, 4)    default, 1, 2, 6            ``_00121_``, ``eco_13036``
(5, 2)    default, 1, 4, 5, 6, 7      used NOR2, NAND3 and OAI21 of g34, twelve nets
(5, 3)    default, 1, 2, 4, 5, 6, 7   used OAI22 and AOI21 of g34, thirteen nets
(5, 4)    2, 3, 4, 6, 7               ``_00105_``, ``_00121_``, ``eco_13036``
(6, 2)    1, 2, 3, 7                  ``_12709_``, ``fix_rdata3``
(6, 3)    default, 1, 3, 5, 7         ``_00159_``, ``fix_framing_full_n``
(6, 4)    1, 2, 3, 4                  ``_00105_``, ``eco_12966``, ``fix_framing_full_n``
(6, 5)    default, 2, 4, 7            used BUFx2 of g36, ``spare_g36_low`` and two nets
(7, 3)    6                           ``_00159_``
========  ==========================  =====================================================

Masks of the metal-only change
------------------------------

scripts/gds_layer_diff.py compares two GDS files of the block: the cell
instances of the top cell by cell name and placement, the shapes of the top
cell and of its vias on each layer as exact geometry, and every cell that
both files hold. It took 41 s and 3 GB for the spare and SATURATED layouts::

  python3 scripts/gds_layer_diff.py build/esm_spares/final.gds build/esm_status_saturated/final.gds

No cell instance was added or removed and no cell differs, so the base
layers are the same. Thirteen layers changed, M1 to M7 and V1 to V6. On M1
only the landing pads of V1 changed, since none of these nets has an M1
wire in either layout.
The long nets of the change (``_00105_``, ``eco_13036`` and
``fix_framing_full_n``) were routed up to M7. The pins and labels on M4 to
M7 are unchanged.

=====  ==============  =================  =========  =========
Layer  Only in spares  Only in SATURATED  Unchanged  XOR (um2)
=====  ==============  =================  =========  =========
M1     33              40                 170,264    0.0289
V1     33              40                 2,080,027  0.0237
M2     189             272                615,324    0.5051
V2     61              107                286,439    0.0544
M3     149             276                521,309    1.1662
V3     23              56                 118,340    0.0341
M4     50              134                225,609    0.9748
V4     7               23                 122,154    0.0173
M5     17              80                 127,169    1.9646
V5     2               18                 24,608     0.0154
M6     6               40                 37,809     2.6412
V6     2               8                  41,626     0.0102
M7     3               12                 11,447     0.8852
=====  ==============  =================  =========  =========

Release 1.1 (final.gds, SHA-256 864e3cb7...) against the spare layout took
68 s. 5,563 filler cells were removed and 3,716 instances added: the 703
spares and 3,013 filler cells. The GDS gains two cells, NAND3x1 and TIELOx1.
22 drawing layers changed, every base layer from the well to V0, SDT, LVT
and the cell boundary, and M1 to M5 with V1 to V4. M6, M7, V5 and V6 are
unchanged.

The spare layout compared with itself gave no change. A copy of it with one
AND2x2 moved by 0.054 um gave one instance removed and one added, and the
13 drawing layers of that cell, with no shape of the top cell changed.

Not checked
-----------

150 windows of the SATURATED layout were checked by no draw, among them
9 of the 64 squares with spare cells and 1 of the 11 squares of the
change, (4, 2), which holds ``_09671_`` and ``spare_g34_low``. No seed
from 1 to 7 drew (4, 2) on release 1.0 either. The spare layout got the
default draw and seeds 1 to 3 only, which left 189 of its windows
unchecked, among them 14 squares with spare cells. Since the draws repeat
the squares of release 1.0, none of the twelve checked a square that the
release 1.0 draws had not already reached. The stock rules are not judged,
so a fault of those rules in the change's wiring would pass, as the extra M4.S.5 and
V5.M6.AUX.2 markers do. No other check was run on either layout, and none
of these runs used ``--release``.
