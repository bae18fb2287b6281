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
``hclk`` edges, 10.0 ns, which is 10.6 and so 11 ``clk`` cycles. A fabric reset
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
