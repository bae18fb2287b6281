Clock tree and first route
==========================

The placed block was taken through the clock tree, global and detailed
route, filler and the final stage with ``make final`` and ``make views``,
at commit 303c938 (last RTL change 4e64ffb), from a clean checkout in
about five minutes on 8 threads. Two runs of the same inputs gave the same
DEF at every stage.

.. image:: route_first.png

The picture is made by ``make picture PICTURE_DEF=build/esm/final.def``.

Results
-------

===============================  ==================================================
File                             Content
===============================  ==================================================
build/esm/cts.odb, cts.def       clock tree, timing repaired against it
build/esm/grt.odb, grt.def       global route, repaired on its parasitics
build/esm/routed.odb, routed.def detailed route and filler
build/esm/final.*                database, DEF, netlist, SPEF and GDS
build/esm/views/                 abstract LEF, pin order, Liberty at SS, TT and
                                 FF, netlist, SPEF and constraints
===============================  ==================================================

==========================  ==========  ==========  ==========  ==========
Figure                      Placement   Tree        Global      Final
                                                    route
==========================  ==========  ==========  ==========  ==========
setup WNS at SS (flow)      +50.9 ps    +26.3 ps    +27.7 ps    +33.0 ps
hold WNS (flow)             -13.5 ps    +10.0 ps    +10.2 ps    +10.4 ps
hold buffers added                      1,297       1,103
standard cells              43,666                              46,570
utilization of the core     56%         56%         57%         57%
SLVT cells                  19                                  3
edges short of tracks                               0
router markers                                                  0
==========================  ==========  ==========  ==========  ==========

Placement times ideal clocks. The flow's figures repair to 10 ps of setup
and hold margin at both corners, so the hold column shows that margin. The
final column is the flow's extracted timing; sign-off's is in
runs/signoff_first.rst.

Clock tree
----------

The tree of ``clk`` has 423 buffers (BUFx12f down to BUFx4f, LVT) and that
of ``hclk`` 9. The tree builder reported 249.9 to 265.2 ps of latency and
15.3 ps of skew, and the clock check of the final layout
(``make check-clock``, on sign-off's extracted parasitics, both modes)
gives:

=======================  ==========  ==========  ==========
Corner                   Insertion   Skew        Limit
=======================  ==========  ==========  ==========
SS                       266.1 ps    18.5 ps     350, 80 ps
FF                       163.6 ps    18.3 ps     350, 80 ps
=======================  ==========  ==========  ==========

The SRAM clock pins stay on the clock net while the tree is built. The tree
builder gives each SRAM a leaf buffer of its own under a branch net of the
register tree, and after the tree their late arrivals at SS lie between
266.5 and 275.3 ps, inside the registers' 262.4 to 278.5 ps (mean 268.2).

Taking the SRAM pins off before the tree and hanging them on it afterwards
was tried on an earlier placement. Its ungated part reaches only 817 of the
registers, so the nearest fitting nets were up to 113 um from the SRAMs.
Each SRAM got a buffer beside its pin, hung on whichever of its twelve
nearest tree nets brought it closest to 10 ps ahead of the mean:

=================================  ================  ================
Figure at SS (late arrivals)       Tree with SRAMs   SRAMs hung after
=================================  ================  ================
SRAM clock pins                    231 to 261 ps     235 to 274 ps
registers, latest                  266 ps            295 ps
longest wire to an SRAM buffer     none added        113 um
=================================  ================  ================

The longer wires slowed the nets they were hung on, so the flow keeps the
SRAMs on the tree that the builder makes.

Hold
----

Before repair 783 endpoints missed hold after the tree, by up to 40.7 ps,
and 264 more came within the margin at global route. Of the 2,400 hold
buffers in the final netlist, 1,195 stand in front of scan inputs (SI), and
292 in front of 181 of the 938 SRAM data inputs, which need 50 ps of hold.
The SRAMs, clocked with the registers, needed far fewer than the 4,700 of
the plan's estimate.

Routing
-------

Global routing used 19.3% of the tracks. It ended with 5 tracks over the
adjusted capacity on M6 around (41, 185) um, all on free tracks, and the
detailed route ended with no violation and no antenna violation.

The first detailed route (route_abutted, on d4ae6d1 with the tree settings
that 31130e9 committed), with the stacked SRAMs abutted, ended with two M4
spacing markers that no later pass and no mending of the routed design
cleared, one at (17.776, 128.232) to (17.800, 128.280) um between the net
of ``u_bank0_beat1``'s ``rd_out[0]`` and ``u_bank0_beat0``, the other at the
same place on the east stack. The upper SRAM's obstruction came within 48 nm of ``rd_out[0]`` of the one
below it, in its corner, on both stacks. The lower SRAMs now stand two rows
lower (ca9e2e2), and the route is clean.

``scan_en`` reaches the scan flops over a tree of 353 nets, 11 levels deep,
with at most 43 loads on a net.

Not checked
-----------

The SRAM views are typical only, so their timing at SS and FF is estimated
with the 10% derate of the constraints. Flat timing with neighbouring
blocks is not run here; the stream paths between two copies are checked on
the views by ``make check-ports``.
