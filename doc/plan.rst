Design plan
===========

The ESM block is the effective-SINR mapper of the uplink MU-MIMO pairing
path. One block serves one carrier-sector, and the SoC places eight identical
blocks in a row between the channel estimator (west) and the uplink scheduler
(east). It is hardened as one flat ASAP7 macro, level ``esm``, clocked at
1.06 GHz (943 ps) at the SS corner (0.63 V, 100 C). What the block does at its
ports is fixed in the interface specification (doc/interface.rst). This
document covers how it is built: the units, the clocks and resets, the
floorplan and the budgets.

Units
-----

====================  ======================  ===========================================
Unit                  Module                  Function
====================  ======================  ===========================================
Stream pass-through   ``esm_stream_pass``     two ingest stages, west to east, no reset
Chain merge           ``esm_chain_merge``     two result stages, local records in idle cycles
Ingest                ``esm_ingest``          loader, framing, LOADED flags, norms
Vector store          ``esm_vector_store``    six 256x128 SRAMs in two banks of three
Norm store            ``esm_norm_store``      one 256x64 SRAM, two norms a word
MCS store             ``esm_mcs_store``       one 64x28 SRAM, two MCS tables
Sequencer             ``esm_sequencer``       pass control, pair and subband order
Gram engine           ``esm_gram``            L lanes of complex multiply-accumulate
Inversion             ``esm_inversion``       binary32 post-MMSE SINR of both users
EESM                  ``esm_eesm``            exp sums, ln, thresholds, MCS selection
Ranker                ``esm_ranker``          records, queue of 8, ranked list of 16
AHB-Lite slave        ``esm_ahb_slave``       fabric side, ``hclk``
Registers             ``esm_cfg_regs``        core side of the handshake, registers
====================  ======================  ===========================================

The SRAMs, the clock gates and the synchronizers are instantiated only in
their wrappers (``esm_sram_256x128``, ``esm_sram_256x64``,
``esm_sram_64x28``, ``esm_clock_gate``, ``esm_sync``, ``esm_reset_sync``).

Data flow
---------

A beat enters the first pass-through stage and leaves the second one cycle
later, so the east edge sees it two cycles after the west. The loader reads
the first stage. Beat k of a subband vector is written into SRAM k of the
bank that user bit 0 selects, at word ``{user[4:1], subband}``. The norm of
each vector is summed exactly as the third beat arrives, and the norms of an
even and an odd subband are written as one word of the norm store.

For each pair (i, j) and subband, the sequencer reads both vectors (the banks
differ for an even and an odd user, otherwise the two reads follow one
another) and both norms. The read data is registered next to each SRAM. The
Gram engine's L lanes each take one beam a cycle, so the 16 beams take 16/L
cycles, and the cross term leaves as two exact 32-bit sums. The inversion unit
adds the subband's noise power, converts to binary32 and runs the 13
operations of the specification on multipliers shared over the 16/L cycles.
The EESM unit accumulates eight exp terms a subband (two users by four MCS
indices) into one of two accumulator sets, and finishes the other set, the
previous pair, serially within the 16 subbands of the current one. The ranker
turns each result into a record, queues it and inserts it into the ranked
list.

A pair is issued only when the record queue has a free entry for every pair
in flight, so a chain that is busy for long stalls the sequencer between
pairs and never inside one.

Throughput
~~~~~~~~~~

The Gram engine sets the pace: one pair-subband every 16/L cycles. At 32
users a pass has 496 pairs, so it takes 496 x 16 x 16/L cycles, 31,744 at
L = 4, plus the pipeline's fill, the last pair's finish and the 16 ranked
records, about 200 cycles. The bound of the specification,
pass cycles x L / 126,976 at most 1.02, leaves about 640 cycles of overhead
at L = 4.

Lane count
~~~~~~~~~~

L is the parameter ``LANES`` of ``esm_pkg``, 4 in this design. The legal
values are 2 and 4. The first synthesis of the whole block gave 40,906 cells
with four lanes and 37,374 with two (runs/synth_first.rst), against the
planned 52,000. Four lanes come nearer, and only four lanes meet the
throughput bound, so L is 4.

Clocks
------

``clk`` (943 ps) clocks the whole core, and ``hclk`` (2.5 ns) only the AHB-Lite
slave and its side of the handshake. The two share no timing path in
``func``. The only crossings are the request, the acknowledge and the core
reset status, each through a two-flop synchronizer, and the request and
response registers that travel with them. The constraints bound each crossing
by a maximum delay with clock latency ignored and remove its hold check.

The fabric loads ``req_address``, ``req_write`` and ``req_wdata`` on the
``hclk`` edge that raises ``req`` and holds them until the next launch, which
waits for the acknowledge to fall. The first synchronizer stage of the core
can sample ``req`` at a ``clk`` edge just after that launch. The second stage
follows one ``clk`` period later, and the core takes the data on the next
edge, so the data has at least 2 x 943 = 1,886 ps, less setup and
uncertainty. The bound from ``hclk`` to ``clk`` is one ``clk`` period
(943 ps), which keeps half of that as margin.

The core raises ``ack`` and loads ``rsp_rdata`` and ``rsp_error`` on one
``clk`` edge and holds them until the next request arrives. The
fabric samples ``ack`` through two ``hclk`` flops and takes the response on
the edge after the second, at least 2 x 2,500 = 5,000 ps after the launch.
The bound from ``clk`` to ``hclk`` is one ``hclk`` period (2,500 ps).

Clock gates (the kit's ICG, behind ``esm_clock_gate``) enable the ingest
capture, the Gram engine, the inversion and EESM pipelines, the ranked list
and the configuration registers only when they have work. Each enable is
forced on while its domain is in reset, so that gated flops see the
synchronous reset. The test enable of every gate is ``scan_en`` or
``test_mode``.

The clock tree is one tree from ``clk`` at the south edge. It reaches all
eight SRAM clock pins and the port flops of both edges, with insertion delay at
most 350 ps and skew at most 80 ps. The SRAM clock pins are balanced with the
flops.

Scan
~~~~

Eight chains of about equal length cover every flop except the two of the
reset synchronizer. The ``hclk`` flops form one segment at the head of one
chain, behind a lockup latch where the clock changes. In ``shift`` both clocks
run at 10 ns and are timed together, with ``scan_en`` and ``test_mode`` at 1.
The flow's constraints leave ``scan_en`` and ``test_mode`` free, so that shift
paths behind the clock gates are timed and repaired for hold, and the sign-off
modes set them by case analysis. The scan ports stand in the RTL with
``scan_out`` driven low, and the chains are stitched by location after global
placement.

Resets
------

The fabric side resets synchronously from ``hresetn`` with no release
synchronizer, so the slave takes a transfer in the first cycle after the
reset, as AHB-Lite requires. ``rst_n`` passes through two plain flip-flops on
``clk``, so the internal core reset asserts and releases on clock edges. An
asynchronous assertion would reach the merge control and the clock-gate
enables in their setup window, and could send a torn record or a short clock
pulse. In ``test_mode`` the synchronizer is bypassed.

Minimum lengths
~~~~~~~~~~~~~~~

The core reset must be seen by the fabric, which samples the core's reset
status through two flops on ``hclk``. Two consecutive samples need the reset
to span three ``hclk`` periods plus a setup window, so the minimum is four
``hclk`` edges, 10.0 ns. That is 10.6 and so 11 ``clk`` cycles at 943 ps,
and 12.005 and so 13 cycles at the 1.2 GHz grade's 833 ps. A fabric reset
needs one ``hclk`` edge to clear the fabric. Two cycles (5 ns) are specified
so that a request that was raised just before the reset has reached the
core's synchronizer, or has fallen, before the fabric can start a new one.

A row of eight blocks has 16 pass-through stages without reset. At power-up
they hold random valid bits, which reach the scheduler within 16 cycles once
the west inputs are low. The power-up minimum of 24 cycles covers them with
margin for the two cycles of the reset synchronizer.

Floorplan
---------

Standard cells take about 7,500 um² after scan: some 10,000 scan flops at 0.36
to 0.45 um² and 42,000 other cells at about 0.08 um². The eight SRAMs take
9,217 um² (six of 16.72 x 84 um, one of 16.72 x 42 um, one of 14.63 x 6 um).
At 56% utilization the core is about 29,800 um², so with a height 1.5 times
the width it is about 141 by 211 um. The first passes ran on that estimate.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 4e64ffb. The first full pass at a 141 um core
(runs/signoff_first.rst) placed 7,765 um² of standard cells after scan, taps,
the clock tree and repair, next to 9,217 um² of SRAMs. At 56% utilization
that needs a core of 30,325 um², so the outline is frozen at a core width of
142.2 um, 142.182 um on the site grid. Later RTL changes need a reason from a
report, a review or a failing test. The one since then holds the request
registers of the register handshake until the acknowledge falls (Clocks
above), and adds 11 flops.

The die, which the abstract gives to integration, is 1.5 times as tall as
wide. With a 1.08 um margin on every side it is 144.342 um wide, so its
height should be 216.513 um. The core takes the whole number of rows nearest
to 216.513 − 2.16 = 214.353 um, which is 794 rows of 0.27 um, 214.380 um.
The die is then 144.342 by 216.540 um (31,256 um²), 0.027 um taller than 1.5
times its width. The core of 30,481 um² is 0.6% larger than the 30,325 um²
needed at 56%, so utilization comes to about 55.7%. The floorplan check holds
the die's ratio within one row and the routed layout's utilization at 56%
within one point.

::

                            north (no pins)
   +---------+--------+--+--------+-------------+---------+
   |  V0     |  V4    |ch|   V5   |  norm  MCS  |     V2  |
   |  pins>  |  pins> |  | <pins  |             |  <pins  |
   |         +--------+--+--------+-------------+         |
   +---------+  read registers, Gram lanes      +---------+
   |  V1     |                                  |     V3  |
   |  pins>  |  inversion, EESM toward the east |  <pins  |
   |         |  sequencer                       |         |
   +---------+----------------------------------+---------+
   west pins   ingest, norm    AHB  clk  scan     ranker   east pins
                            south

Bank 0 (V0, V1, V4) and bank 1 (V2, V3, V5) form a U. Two SRAMs of each bank
are stacked against the west or east edge, the third stands against the north
edge, and the two thirds face each other across a channel of about 15 um.
Every SRAM is mirrored so that its pins face open logic and its clock, address
and control pins face south. The 384-bit read buses of both banks reach the
Gram lanes in the middle without crossing a macro. Gaps narrower than 14 um
between macros, and the channel, hold no cells, because rows that short get
no taps.

The stream pins lie in the band below the stacks on M4 and M6. Each east pin
has exactly the offset, layer and shape of its west counterpart, so abutted
blocks connect without routing. The pass-through registers and their buses run
along the south of the logic area. The south pins are grouped by interface,
with the clock near the middle.

Power grid
~~~~~~~~~~

The grid ends on M7, whose straps are the block's supply pins. The chip's M8
and M9 grid feeds them from above. Straps cross the SRAMs and join their M4
supply pins. The static drop is judged with sources where the chip's M8 straps
are expected to cross the M7 straps, and the limit is 2% per rail.

The chip's M8 straps are taken to come in VDD and VSS pairs every 21.6 um,
but their phase against the block is the chip's choice. A load near the top
edge is worst served when the nearest M8 strap of its net lies almost a full
pitch to the south, so its current runs up to 21.6 um along M7, which is no
wider than 0.544 um. The MCS SRAM at the top of the core draws about 5 mA
(3.0 mW in its view and the 0.5 mW that the specification adds) from a
14.6 um wide strip, and with M7 pairs every 10.8 um it read 3.07% of drop at
three quarters of a pitch. M7 pairs therefore stand every 5.4 um east of
x = 104 um, over the MCS SRAM and the east stack, and every 2.7 um over the
MCS SRAM itself. ``make grid-phases`` judges the drop at a quarter, a half
and three quarters of a pitch and at the two phases just before the
northmost VDD or VSS strap leaves the top of the block. The
sign-off power adds 3.0 mW for each 256x128 SRAM, 2.0 mW for the 256x64 and
0.5 mW for the 64x28 to the power that the SRAM views give. The views already
give about 3 mW each at full clock rate, so the analysis overestimates the
SRAM power, which is conservative.

Budgets
-------

Port timing
~~~~~~~~~~~

The neighbour's 330 ps on each side leaves 943 − 330 − 28 = 585 ps for the
path from a west pin to its flop and from an east flop to its pin. An east
output of one block and the west input of the next form one path of
943 − 28 = 915 ps between two registers, of which each block may use only its
own share. Every stream port is registered at the edge with only buffers
between pin and flop, so each side uses a small part of its budget. The port
flops are clocked close to the mean arrival of the tree, so that minimum
delays of 0 need no hold delay on the stream inputs.

Cells
~~~~~

The plan estimated 52,000 cells. The synthesized counts below come from
``make unit-cells``, which keeps each unit as a module of its own and so
gives 43,424 cells, against 40,916 when the block is synthesized flat for the
layout. The Gram engine and the ranker came out well below their estimates,
and the pass-through stages at less than half. The corrected planned size is
about 41,000 synthesized cells at four lanes, and the ceiling of the
specification is twice that, 82,000.

================================  =========  ===========
Unit                              Estimated  Synthesized
================================  =========  ===========
Stream pass-through, chain merge  2,000      869
Ingest capture and norm           4,000      4,200
Gram engine, four lanes           14,000     9,498
Inversion                         12,000     10,994
EESM                              10,000     10,262
Ranker and record queue           6,000      3,548
AHB, handshake and registers      3,000      2,895
Sequencer                         1,000      1,145
Top level                         ...        13
Total                             52,000     43,424
================================  =========  ===========

The vector store's read registers count with the Gram engine, the norm
store with the ingest and the MCS store with the EESM unit. After scan,
taps, the clock tree and repair the routed block holds about 46,000 cells
before filler.

The SRAM inputs need 50 ps of hold in their views at every corner. Without
help that is some five delay cells an input, about 4,700 cells for 938
inputs. The tree builder hangs each SRAM on a leaf buffer of the register
tree, within the registers' spread of arrivals, and the first full pass
needed only 292 hold buffers in front of 181 SRAM inputs, out of 2,400 hold
buffers in all (runs/route_first.rst). They are counted in the area from
which the outline was frozen.

Threshold voltage
~~~~~~~~~~~~~~~~~

Synthesis maps to LVT and RVT cells. SLVT cells are used only by swapping
the cells of failing paths after placement, and at most 25% of the cells may
be SLVT.

Timing closure
--------------

The flow repairs setup and hold at SS and FF after the clock tree and again at
global route, each to 10 ps of margin (``SETUP_SLACK_MARGIN`` and
``HOLD_SLACK_MARGIN`` in flow/config.mk). SLVT is barred from every repair and
enters only by its own swap after placement.

After the detailed route, the ECO stage (``make eco``, flow/eco.tcl) times the
routed layout on the router's own extraction, read for SS, TT and FF. Each
repair runs only where its check fails at some corner (setup, hold, or a slew,
capacitance or fanout limit), and then aims at the flow's margins. The routed
layout can hold endpoints a few ps inside the hold margin, which sign-off
passes, so these alone start no repair. The new, resized and moved cells are
legalized while all other cells are locked, and only the nets on their pins are
routed again. A layout that fails no check is passed on unchanged. The final
stage starts from build/esm/eco.odb, and build/esm/eco.rpt lists every change
with the figures before and after. Note that a hold repair also pads endpoints
that already meet the margin, so a few failing endpoints can bring in over a
thousand hold buffers, about 0.6% of the cell area.

Speed grade esm_1200
--------------------

Release 1.3 adds a second speed grade of the block: the function of release
1.2 (the release RTL with both ECO patches) closed with ``clk`` at 1.2 GHz
(833 ps) at SS, in the die, pin order and pin positions of release 1.2.
Every other target stands. This section is the plan for it, made from the
grade's own synthesis at 833 ps placed on the release floorplan by the
release flow, with the flow's SLVT swap turned off (``SLVT_ROUNDS=0``), so
that the placement shows what the logic alone gives. Since release 1.6 the
grade carries the function with the SECTOR write mend as well (doc/eco.rst),
on the same floorplan and settings.

Where the placement stands
~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis at 833 ps gave 42,797 cells (15,613 um2 with the SRAMs; release
1.2's synthesis at 943 ps gave 15,428 um2), and placement 45,638 placed
cells at the release's utilization. ``scripts/plan_paths.tcl`` times the
placement at SS on placement estimates with ideal clocks, the constraints'
uncertainty and the 5% derates; its whole output is in
runs/plan_1200_paths.txt. Of 31,034 ``clk`` endpoints, 35 fail, and 36 more
are within 25 ps:

================  =========
Slack, ps         Endpoints
================  =========
-150 to -100      3
-100 to -75       3
-75 to -50        5
-50 to -25        11
-25 to 0          13
0 to 25           36
25 to 50          193
50 to 100         465
100 to 200        1,866
above 200         28,439
================  =========

=================================  =======  ============
Unit of the endpoint               Failing  Within 25 ps
=================================  =======  ============
Gram, lane 2 (``g_lane[2]``)       27       32
Gram, cross terms                  6        10
Gram, lane 1                       2        9
Gram, lane 0                       0        1
EESM                               0        11
Inversion                          0        7
Ingest                             0        1
=================================  =======  ============

All failing paths are in the Gram unit. The worst 13 end on the 24-bit
products of lane 2 (-128.1 to -48.8 ps), from the operand registers
``u_gram/lane_j`` (and ``lane_i``) through 18 to 23 cells of the multiplier:
``lane_j[51]`` to ``g_lane[2].u_lane/product_qi[22]`` is 21 cells and 881 ps
against 753 ps required. The next ones are the cross terms
``u_gram/cross_im[24..31]``, fed by lane 2's products (-45 to -18 ps). The
paths are long in wire, not only in logic: the last two cells of the worst
one drive 17.9 and 14.6 fF, and lane 2's 96 product registers lie spread
over 84 um by 95 um (x 28 to 112 um, y 120 to 215 um), while those of lanes
0, 1 and 3 lie within about 25 um by 40 um, beside the cross-term registers
(x 102 to 112 um). The operand registers ``lane_i``, ``lane_j`` and
``operand`` feed all four lanes and span the same 100 um, so the placer
pulls lane 2 towards the operands at the west of the Gram region. No path
through an SRAM comes near: the worst, from ``u_sequencer/slot_active`` into
the chip enables of the vector store, has +118.6 ps on the SRAMs'
typical-only views with their doubled derate.

The plan
~~~~~~~~

*SLVT.* The release flow's own rule serves unchanged: after detailed
placement, each round swaps every LVT or RVT cell on the paths that still
fail for its SLVT twin, up to 25% of the cells (flow/place.tcl). On this
placement that takes the cones of the 35 failing ends, the Gram unit's lane
2 multipliers and cross terms, with a few cells of lane 1: the plan counts
900 cells on all paths within 25 ps of failing (2.0% of the logic cells), and
the swap takes about 400 (under 1%), far below the cap of 25% (about 11,400
cells). No other unit's cells go to SLVT; the EESM, inversion and
floating-point cones keep LVT and RVT, since none of them fails at
placement.

*Sizing.* The flow's repair after the tree and at global route sizes and
buffers to the flow's 10 ps margins as in the release, and may swap LVT and
RVT; SLVT stays barred from every repair (``DONT_USE_CELLS``).

*Placement bounds.* Lane 2's spread costs wire on the worst paths, but the
failing ends are few (35) and the swap and the repair reach them. A region
for lane 2 would also bind its operand registers, which the other lanes
share, so none is set for the first layout. If the routed layout still
misses on lane 2's products, a region around the Gram unit's lanes and
cross-term registers (x 95 to 125 um, y 120 to 170 um) is the next step.

*Constraints.* The grade reads the release's constraints, which take
``clk``'s period from the configuration's design file
(build/esm_1200/design.json, written with ``clk`` at 0.833 ns). The bound on ``rst_n`` and the one from
``hclk`` to ``clk`` are one ``clk`` period, as in the release (see Clocks),
so both are 833 ps here. The data of the register handshake then still has
two periods (1,666 ps) from the first synchronizer stage, and the bound
keeps it a whole period ahead. Everything else, the shift mode included, is
the release's.

*Clock tree.* Unchanged: the release's settings (``-max_skew 40``, BUFx12f
root, M5 wire values for the tree), with no useful skew. The trial tree
below had 231.9 to 261.3 ps of latency at SS and 29.4 ps of skew, inside the
caps of 350 and 80 ps, and the failing ends are not in one place of the tree
that a skew could serve without taking the same time from the next stage
(the products feed the cross terms one cycle later).

*Outline, macros and pins.* Unchanged in release 1.3 (release 1.5 lowers
the MCS store): the release die and macro places,
and the pins at release 1.2's positions (flow/pins.tcl places them from the
die and the grid alone; ``make check-pin-places`` compares them with
flow/esm_1_2_pins.txt, written from release 1.2's abstract).

*Power and drop.* Power goes up with the clock: the sign-off power of a
trial route of this placement (no SLVT, below) is 77.8 mW against 67.7 mW
for release 1.2 (+15%: the SRAMs' specified powers scale by 1.2 / 1.06, the
logic's switching with the clock). The drop on the worst rail at each phase
of the assumed M8 grid, on that trial route:

=======  =======  =======
Phase    VDD      VSS
=======  =======  =======
0        0.77%    (VDD)
0.25     1.26%    0.96%
0.5      1.61%    1.42%
0.75     1.91%    1.75%
0.79     1.95%    1.79%
0.92     0.48%    1.94%
=======  =======  =======

(At phase 0 the sign-off run gives the worst rail only.) The worst point
is the MCS SRAM at the top of the core in every phase, as at 1.06 GHz
(1.72% at phase 0.79 in release 1.2), and the worst phase stays within 2%,
by 0.05 points. The grid stays as it is: the M7 pairs every 2.7 um over the
MCS SRAM already carry its current, and the next step, M7 pairs every
1.35 um there or the SRAM moved down from the top edge, would change the
floorplan's structure, which the figures do not call for. The thin margin is
an open point of the grade: ``make grade-grid-phases`` judges every phase on
each routed layout of the grade, and a layout over 2% at any phase fails.
Release 1.5 took the second step (below, "The MCS store lowered").

*Trial route.* Before this plan was written, the placement above was routed
once through the release flow with the SLVT swap off, to read the drop at
1.2 GHz and the timing after repair. Sign-off's partial run on it gave
+28.0 ps of setup at SS and +8.9 ps of hold at FF (router extraction +22.3
ps), with no SLVT cell: the repair closed the 128 ps of the placement by
sizing, buffering and LVT. The same flow with the SLVT swap on gave +30.2 ps
on the router's extraction with 381 SLVT cells (0.8%).

*RTL.* No RTL change is needed. Should a later release need margin on the
Gram unit, the lane multipliers (``esm_gram_lane``, the 12 by 12 bit product
stage, one cycle) could take a second pipeline stage; the products feed the
cross terms one cycle later, which would add one cycle to the Gram unit's
latency but not to its rate.

The MCS store lowered
~~~~~~~~~~~~~~~~~~~~~

Release 1.5 lays the grade out again, to give its drop margin at every phase
of the assumed M8 grid. Release 1.3's layout read 1.95% at phase 0.79, 0.05
points inside the limit. Its drop maps at five phases show one cause: every
other SRAM stays at or below 0.71% on either rail, and the MCS store's figure
follows the length of M7 strap between the store and the nearest feed point
of the net. The store's supply is read at its centre, 3.2 um below the top
of the core. At the phases where the M8 strap above it has left the core,
the nearest feed is the one below:

=======  ========================  =====
Phase    VDD feed below, um        VDD
=======  ========================  =====
0.25     6.5                       1.26%
0.5      11.9                      1.61%
0.75     17.3                      1.91%
0.79     18.2                      1.95%
=======  ========================  =====

The drop is thus about 0.88% plus 0.059% for each um of M7 to a feed on one
side. For a store whose centre lies a depth D below the top of the M7
straps, the strap above feeds it at the phases where it lies within D, and
where it does not, the one below lies within 21.6 um - D. With D at least
half a pitch, a feed of each net is thus never more than 10.8 um away (at
most 1.52% by the line above). Fed from both sides at distances a and 21.6 um - a, the store
sees the two lengths in parallel, at most 5.4 um (about 1.20%).

The grade's arrangement (flow/macros_grade.tcl, named by flow/grade.mk)
lowers the store by ``MCS_TOP_GAP`` = 18.09 um (67 rows), at x unchanged,
with its pins still facing the norm store. Snapped to the placement grid,
its top stands 18.30 um below the top of the core and its centre 21.31 um
below the top of the M7 straps. The strap above is then missing only over
0.29 um of the pitch (phases 0.786 to 0.800 for VDD, and 0.911 to 0.925 for
VSS, whose straps lie 2.7 um north of VDD's), where the one below lies
within 0.3 um, and the store is fed from both sides at every other phase:
about 1.2% expected at the worst phase. Half a pitch (10.8 um) would do for the drop, and was tried
first, but the keep-outs block a pocket under 18 um above a macro
(flow/macro_keepouts.tcl), and the end caps of the rows in it stood under
the blockage, which stopped detailed placement (DPL-0033). With 18.09 um the
pocket keeps its rows (18.5 um long, x = 105.9 to 124.5 um) and holds
logic. The store's address,
data and clock pins, at its south end, come 18 um closer to the logic below
it, and its read path to the EESM unit gets no longer.

The M7 straps stay those of the release (flow/straps_u.tcl): the straps of
each net every 2.7 um from x = 111.9 to 133.5 um still cross the store,
which moved only down, and the other SRAMs of the north edge read at most 0.71% in release
1.3's maps. The die, the pin order and the pin places are release 1.2's
(``make grade-check-pin-places``), and the flow and clock tree settings are
unchanged. The constraints are release 1.4's, but for the bound on
``rst_n`` in shift, which now takes ``clk``'s functional period from the
design file as func does (833 ps here, 943 ps before).

The pocket takes one of the 31 area groups of spare cells, and with 31 the
centre of another fell inside the lower SRAM of the east stack, so that its
cells went in 7.8 um away and one logic cell stood 22.0 um from its nearest
group (limit 20 um). The grade therefore places 32 area groups
(``SPARE_COVER``), 38 groups in all, which brings the farthest cell to
18.13 um.

*Trial route.* ``make grade-final`` with the lowered store (release 1.5's
working tree, before this section) placed, routed and finished the grade in
under two minutes with no router marker, first with 31 area groups of
spares and then, after the review, with 32 (the same layout but the spares).
The figures below are those of the first unless stated. The floorplan check passes at
56.6% utilization (57.0% in release 1.3) and no cell is SLVT (0 of 48,628
logic cells; 177 in release 1.3). Sign-off's partial run
(``--only parasitics,slack,clocks,electrical``) gave +32.5 ps of setup at SS
in ``func`` (``u_ingest/vector_data[126]`` into the squares of the norm
unit) and +5.8 ps of hold at FF (the stream input ``res_in_data[43]`` into
the result chain), with the clock and electrical checks passing. In shift,
with the bound of 833 ps on ``rst_n``, setup is +265.4 ps at SS. Every
path from the MCS store's read data keeps at least +183.8 ps of setup at SS
(into the register read data) and +211.0 ps of hold at FF
(scripts/eco_paths.tcl with the store as the prefix, on the trial's
extraction). On that extraction
the clock tree check gives 257.8 ps of insertion and 25.4 ps of skew at SS,
155.2 ps and 20.3 ps at FF. The drop of that layout over the
whole pitch (``make grade-grid-sweep``, every twelfth of the pitch and the
edge phases of the release's die):

=======  =====  =====
Phase    VDD    VSS
=======  =====  =====
0        1.09%  0.95%
0.0833   1.14%  1.03%
0.1667   1.15%  1.11%
0.25     1.14%  1.14%
0.3333   1.11%  1.14%
0.4167   1.05%  1.15%
0.5      0.96%  1.11%
0.5833   0.82%  1.02%
0.6667   0.61%  0.91%
0.73     0.72%  0.80%
0.75     0.80%  0.78%
0.79     0.87%  0.66%
0.8333   0.91%  0.57%
0.86     0.95%  0.67%
0.9167   1.01%  0.83%
0.92     1.02%  0.84%
=======  =====  =====

The MCS store is the worst point of the die at every phase.

The worst phases are 0.1667 on VDD and 0.4167 on VSS, both at 1.15%,
inside the aim of 1.70% by 0.55 points and the limit by 0.85, near the
estimate of about 1.2%. The figure changes by at most 0.21 points between
neighbouring samples, and a parabola through the three highest VSS samples
peaks at about 1.150% near phase 0.38, so no phase between them comes near
1.70%. ``make grade-signoff`` judges the drop at phases 0.1667, 0.25,
0.3333, 0.375 and 0.4167, which hold the worst of both rails, besides
phase 0 in the sign-off run itself.

Derivative esm_wide
-------------------

Release 1.4 adds a derivative of the block for a chip whose row of eight
instances must be no taller than 150 um. It has the function of release 1.2
(the release RTL with both ECO patches), closed at 943 ps, in an outline 1.5
times as wide as tall. Every other target stands: the stream pins on the west
and east edges in release 1.2's pin order, each east pin at exactly the
offset, layer and shape of its west counterpart, the south pins, the clocks,
port budgets, scan, insertion and skew, SLVT share, M1 to M7, the 2% drop at
every phase of the assumed M8 grid and the Liberty match. The configuration
is ``esm_wide`` (build/esm_wide), and the cell is still named ``esm``. A chip
uses one outline. Since release 1.6 the derivative carries the function with
the SECTOR write mend as well (doc/eco.rst), in the same outline and
settings.

This section is the plan for the derivative. Its figures come from the
derivative's own synthesis of the patched RTL placed and routed by the flow
with the settings of flow/wide.mk (runs/wide_floorplan.rst, which also
records the two arrangements tried before this one).

Outline
~~~~~~~

The core keeps the release's 214.380 um, turned to the width (3,970 sites of
0.054 um). With the 1.08 um margin the die is 216.540 um wide, so its height
should be 144.360 um, and the core takes the whole number of rows nearest to
144.360 − 2.16 = 142.200 um: 527 rows of 0.27 um, 142.290 um. The die is
216.540 by 144.450 um (31,279 um², at most 31,300 in the limits), 1.4991 times
as wide as tall (1.497 to 1.503) and 144.45 um tall (at most 150). The core
holds 30,504 um² against the release's 30,481 um², so the release's cell
area gives the same utilization, 55.7% on the routed trial below. The
outline comes from ``CORE_WIDTH`` and ``DIE_ASPECT_RATIO`` in flow/wide.mk,
read by the release's flow/floorplan.tcl.

Macro row
~~~~~~~~~

Two 84 um SRAMs cannot stack in a core 142.3 um tall, so the release's U
does not fit. All eight SRAMs stand in one row against the north edge, and
the logic fills a band 56 um tall below the row and an area east of the
pairs.

::

                               north (no pins)
   +------+---+------+-+------+---+------+-+------+---+------+-------------+------+
   | B0.0 |ch | B1.0 | | B0.1 |ch | B1.1 | | B0.2 |ch | B1.2 |             | norm |
   |pins> |   | <pins| |pins> |   | <pins| |pins> |   | <pins|  EESM,      | <pins|
   |      |   |      | |      |   |      | |      |   |      |  inversion  +------+
   |      |   |      | |      |   |      | |      |   |      |             |      |
   |      |   |      | |      |   |      | |      |   |      |             +------+
   |      |   |      | |      |   |      | |      |   |      |             | MCS  |
   +------+---+------+-+------+---+------+-+------+---+------+             +------+
   |  read registers |   read registers |   read registers                        |
   |  Gram lanes, inversion                                         ranker         |
   |  ingest, norm               pass-through registers                            |
   +---------------------------------------------------------------------------------+
   west pins             AHB          clk          scan                   east pins
                                   south

Beat k of both banks (B0.k and B1.k) forms a facing pair, B0.k turned R180
with its pins east and B1.k mirrored (MX) with its pins west, across a
channel of about 15 um. The three pairs stand back to back from the west
edge with 2 um between them. The norm and MCS stores share a column against
the east edge, both MX with their pins west, the norm store against the north
edge and the MCS store at the foot of the row. Every SRAM has its clock,
address and control pins at its south end. The channels and the gaps between
pairs are narrower than 14 um with the 2 um halos, so they hold no rows and
carry placement blockages.

==================  ======  =======  =======
SRAM                Turned  x, um    y, um
==================  ======  =======  =======
B0.0 (bank0_beat0)  R180    1.080    59.160
B1.0 (bank1_beat0)  MX      32.778   59.160
B0.1 (bank0_beat1)  R180    51.516   59.160
B1.1 (bank1_beat1)  MX      83.214   59.160
B0.2 (bank0_beat2)  R180    101.952  59.160
B1.2 (bank1_beat2)  MX      133.650  59.160
norm store          MX      198.720  101.256
MCS store           MX      200.826  59.160
==================  ======  =======  =======

The pairs and their channels take 150.4 um, the column 16.7 um, and the
logic east of the pairs is 44 um wide between halos. The read bus of each
bank leaves its SRAMs into the channels and runs down them into the band, so
both banks' 384 bits reach the Gram lanes without crossing a macro. The norm
and MCS stores face the logic of the inversion and EESM units, and the
ranker sits in the band by the east pins.

The placer puts each cell where its nets are shortest, and the read bits
near the top of a pin edge are nearer to the logic behind the next macro's
back than to the band. So the read registers of beat k of both banks (bits
128k to 128k+127 of ``bank0_data`` and ``bank1_data``) are held to a
region 24 by 8.1 um in the band below channel k, in which the 256 registers
take 48% of the area. Without the regions the first two arrangements
overflowed M6, the only horizontal layer over the SRAMs, by 40 and 118
tracks at global route (runs/wide_floorplan.rst). The regions are closed to
other cells, so they are kept small.

Placement density is 43% over the band and the east area at placement
(6,867 um² of movable cells). The worst slack at placement is +47.1 ps at
SS, so no SLVT cell is needed, and the flow's swap stays enabled with the
release's 20 rounds.

Pins
~~~~

``flow/pins.tcl`` places the pins as in the release, from the die, the row's
foot and the free tracks: the 202 stream pins of each side in the band below
the row, even list positions on M4 (every sixth track) and odd ones on M6
(every fourth), from the south up, so they fill the lowest 34 um of the
56 um band; each east pin takes its west counterpart's offset, layer and
shape. The south pins are grouped by interface at 30%, 50% and 65% of the die
width (AHB-Lite, clock and reset, scan), so the clock enters at x = 108 um.
The pin order of release 1.2 on every edge is checked by ``make
wide-check-pin-order`` against flow/esm_1_2_pins.txt. The pass-through
registers of both streams lie along the south of the band: on the trial the
first stage of the channel vector stream stood 50 to 100 um from the west
pins and the second 104 to 137 um, and those of the result chain within the
lowest 12 um, so each stage-to-stage or stage-to-pin wire is at most about
110 um long and buffered.

Power grid
~~~~~~~~~~

The grid is the release's (flow/pdn.tcl), with its own extra M7 straps
(flow/straps_row.tcl, from the SRAMs' places): a pair halfway between the
plain grid's pairs over each vector SRAM, so that each has three pairs (5.4
um pitch), and a pair every 2.7 um over the column of the norm and MCS
stores. The channels keep the plain 10.8 um pitch, since the read buses
climb through them.

Every SRAM but the MCS store touches the north edge, where the chip's
nearest M8 strap of a net can lie almost a full pitch (21.6 um) to the
south. The drop there grows with the current that each M7 strap carries per
um and with the square of the strap's length beyond its last feed point, so
the north ends of the vector SRAMs (three pairs over 16.7 um) and of the
norm store (a pair every 2.7 um) are the loads to watch at the north edge.
The MCS store is the densest load (3.0 mW in its view and 0.5 mW specified,
from 88 um²) and stands at the foot of the row, where no phase leaves it
more than half a pitch from a strap of each net.

Phase 0 puts the northmost VDD strap 4.32 um below the top of the core, and
a phase of p moves every pair p × 21.6 um south. ``make wide-grid-phases``
judges 0.25, 0.5 and 0.75, the MCS store's worst phases (0.07 for VDD and
0.19 for VSS, where a strap of the net lies half a pitch from its middle),
and the four phases that ``scripts/m8_sources.py --edge-phases`` derives
from the ends of the M7 straps: the hundredth just before a new VDD or VSS
strap enters at the north end (0.79 and 0.92) and just after the southmost
one leaves at the south end (0.39 and 0.52). The drop on each rail at each
phase, on the routed trial of runs/wide_floorplan.rst (0.39 and 0.52 on its
sign-off, runs/wide_record.rst, which is the same layout):

=======  =======  =======
Phase    VDD      VSS
=======  =======  =======
0        1.00%    0.95%
0.07     1.01%    1.02%
0.19     0.99%    1.06%
0.25     0.96%    1.06%
0.39     0.86%    1.04%
0.5      0.70%    0.94%
0.52     0.65%    0.93%
0.75     0.79%    0.53%
0.79     0.85%    0.68%
0.92     0.96%    0.87%
=======  =======  =======

The worst point at every phase is the MCS store, as the sign-off run names
it. The worst phase gives 1.06% on VSS at phase 0.19 against 2%, a margin
of 0.94 points (the release reached 1.72% and the speed grade 1.95%). The
figures rest on the SRAMs' typical-only views and are estimates.

Clock tree
~~~~~~~~~~

One tree from ``clk`` at x = 108 um on the south edge reaches every
register, the eight SRAM clock pins (at the foot of the row, the norm
store's at 101 um) and the port registers, with the release's settings
(``-max_skew 40``, a BUFx12f root, no useful skew). The farthest sinks are
the registers in the north-east corner of the east area, about 232 um from
the clock pin along x and y, against 247 um in the release, so insertion
should stay below the release's. The norm store's clock pin is 192 um away.
The port registers lie along the south of the band between x = 22 and
171 um, within about 90 um of the clock pin. Insertion at most 350 ps and
skew at most 80 ps are judged by ``make wide-check-clock`` at SS and FF on
the sign-off extraction.

Stream crossing
~~~~~~~~~~~~~~~

The port registers stand inside the die, not at its edges, so each half of
the stream path between two abutted copies is longer than in the release:
from the second pass-through stage (x 104 to 137 um) to an east pin is up
to about 140 um of wire with the band's height, and from a west pin to the
first stage (x 50 to 100 um) up to about 130 um. Each half has 943 − 330 −
28 = 585 ps in the block's own constraints, but the two together must fit in
one period less uncertainty, 915 ps, which the block's constraints alone do
not hold. Buffered wire at SS takes about 0.9 ps a um, so the longest
crossing (about 270 um with a clock to output of up to 110 ps, setup,
derate and skew) is estimated at 490 ps. ``make wide-check-ports`` times
both halves and their sum between two copies on the delivered Liberty
views.

Spares and RTL
~~~~~~~~~~~~~~

The spare set of release 1.2 (37 groups, 703 cells) is placed on the
repaired layout by the same plan and script as on the speed grade. On the
trial every logic cell was within 16.83 um of a complete group (at most 20).

No RTL change is needed: the placement closes at 943 ps with positive slack
and the pass-through stays within its three cycles.
