First placement
===============

The complete RTL (last RTL change 4bf5176) was synthesized, floorplanned and
placed at commit 8dc189d with ``make place``, in 69 s on 8 threads. Timing
is at SS (0.63 V, 100 C) with 5% derates early and late on cells and nets,
10% on the SRAM views, 28 ps of setup uncertainty and ideal clocks. Scan
flops, clock gates and the stitched chains are in.

.. image:: place_first.png

The picture is made by ``make picture`` from build/esm/placed.def.

Results
-------

==========================  ======================================================
File                        Content
==========================  ======================================================
build/esm/synth.v           synthesized netlist
build/esm/placed.odb        placed database, with placed.def beside it
build/esm/scan_chains.txt   the eight chains
build/esm/orfs/reports/     3_place_setup.rpt (20 worst paths), 3_place_ends.rpt
==========================  ======================================================

================================  ==========  ============
Figure                            Synthesis   Placement
================================  ==========  ============
standard cells                    40,906      44,048
registers (scan flops)            9,787       9,785 (+2)
buffers and inverters                         11,617
standard cell area                6,401 um²   7,382 um²
taps and end caps                             3,231, 94 um²
SRAM area                                     9,217 um²
utilization of the core                       56.0%
SLVT cells                        0           0
================================  ==========  ============

The two plain flops are the reset synchronizer's. The core is 140.994 by
211.410 um (CORE_WIDTH 141), the die 143.154 by 213.570 um. Of the placed
cells 14,341 are LVT and 29,707 RVT.

=============================  ==========
Timing at placement            Value
=============================  ==========
setup WNS, clk                 +51.4 ps
setup TNS                      0
hold WNS (ideal clocks)        -3.3 ps
setup WNS after a trial route  +45.2 ps
=============================  ==========

The worst path runs inside the exp unit of the EESM, from
``u_eesm/u_exp_i/binv_0[8]`` to ``u_eesm/u_exp_i/partial_high_1[24]``,
through 23 cells (an OR2 with a fan-out of 25, then a chain of full adders).
The multipliers of the inversion unit and the Gram cross-term sum follow
within 20 ps. No RTL path is too long for the period at this stage. The four
hold misses are scan inputs straight into the first flop of chains 4 to 7,
which hold repair after the clock tree will pad.

Congestion
----------

The global placer's estimate put the top 1% of the die at 0.84 of the
target. A trial global route of the placed database (not part of the flow)
ended with no overflow after four extra iterations, at 18.7% of the tracks:

::

  Total          3324817        621842           18.70%             0 /  0 /  0
  Tightest area (68.4, 199.5) (70.7, 201.8) um: 93% of what detailed routing can fill

The tightest spot is at the read data pins of ``u_bank1_beat2`` in the
channel of the pair.

Changes on the way
------------------

Trial placements of the RTL while it was being written showed three
weaknesses of the flow, each mended before this run.

The stock floorplan step repairs timing before any step bars cells, and put
461 cells on SLVT before placement. The outline hook now bars them first.

Four scan enable endpoints failed setup after placement by up to 15 ps, with
330 ps of input delay on ``scan_en`` in the flow's constraints. The general
timing repair swapped 10,456 cells and left 4,282 of them SLVT. A swap of
only the cells on the failing paths closed the same database with 31 SLVT
cells, and ``scan_en`` and ``test_mode`` now get a whole cycle in the flow,
which the sign-off modes do not time.

A static drop estimate at SS, with an activity of 0.2 and the M7 straps as
sources, showed 2.5% at the MCS SRAM with the SRAM straps at 2.7 um.

================================  ========  ========
Case                              Before    After
================================  ========  ========
SLVT cells after the floorplan    461       0
SLVT cells to fix the 4 misses    4,282     31
MCS SRAM drop (estimate)          2.5%      1.2%
================================  ========  ========

Not checked
-----------

Clocks are ideal, hold is not repaired and only the slow corner is timed.
Nothing is routed, so there is no DRC count. The drop estimate above rests
on a uniform activity, and its worst point (3.9%) is a clock gate that still
drives all its flops before the tree. ``make early`` gives SIGNOFF PARTIAL,
``make check-floorplan`` passes, and ``make equiv`` proves the placed netlist
equal to the RTL with ``scan_en`` held low.
