Integration notes
=================

The ESM block is a hard macro of 144.34 by 215.19 um that is placed eight
times in a row, west to east, between the channel estimator and the uplink
scheduler. This document gives what chip integration needs beyond the
interface specification: the views, the abutment of the row, the supply
connection and the reset at power-up.

Views
-----

``make views`` writes the hand-off views into build/esm/views/:

=================  ======================================================
File               Content
=================  ======================================================
esm.lef            abstract: outline, pins, obstructions, M7 supply pins
esm_ss.lib         timing at SS (0.63 V, 100 C)
esm_tt.lib         timing at TT
esm_ff.lib         timing at FF
esm.v              the final netlist
esm.spef           the final parasitics
esm.sdc            the block's constraints in ``func``
esm_pins.txt       the pin order by edge
=================  ======================================================

``make final`` writes the GDS (build/esm/final.gds) and the DEF. Each
Liberty view is written in a session of its own with only that corner
loaded, from constraints without a driving cell on the clocks. Timing that
involves the SRAMs rests on their typical-only views and is an estimate.

Abutment
--------

Every pin of the west edge (``ing_in_*``, ``res_in_*``) has its east
counterpart (``ing_out_*``, ``res_out_*``) at exactly the same offset along
the edge, on the same layer (M4 or M6) and with the same shape, so two blocks
placed side by side connect without routing. The north edge has no pins. The
AHB-Lite port, clocks, resets and scan pins are on the south edge, grouped by
interface with ``clk`` near the middle.

A stream path between two abutted blocks runs from an east output flop of
one block to a west input flop of the next, with only buffers on either side.
scripts/port_budget.py times these paths on the delivered views
(``make check-ports``).

Supply
------

The block's grid ends on M7, and its vertical M7 straps are its supply pins.
The chip's M8 and M9 grid feeds them from above. The drop analysis of the
block assumes M8 straps in VDD and VSS pairs 2.7 um apart, a pair every
21.6 um (twice the M7 pitch), with the northmost pair over the top row of
SRAMs, and a feed wherever an M8 strap crosses an M7 strap of its net. On
that assumption the static drop inside the block stays within the 2% limit.
With the northmost pair 1.9 um further south, which leaves the MCS SRAM
between two VDD rows, the drop at that SRAM read 2.06%. The chip's M8 grid
must therefore put a VDD strap across the MCS SRAM (die coordinates about
110 to 124.6 um in x, 207.9 to 213.9 um in y). The drop of the chip's own
M8 and M9 grid comes on top of the block's, and the two must be budgeted
together.

The current that each M7 strap passes down to the block, at the power of the
sign-off workload (TT, 67.7 mW, including the SRAM power that the
specification states), is given by ``make strap-current`` after a sign-off
run. At the frozen outline it was:

=============  ==========  =============  ==========
VDD strap x    Current     VSS strap x    Current
=============  ==========  =============  ==========
3.9 um         8.8 mA      3.1 um         8.0 mA
14.7 um        8.2 mA      13.9 um        8.3 mA
25.5 um        3.8 mA      24.7 um        4.1 mA
36.3 um        5.0 mA      35.5 um        4.9 mA
47.1 um        7.2 mA      46.3 um        7.1 mA
57.9 um        4.5 mA      57.1 um        4.8 mA
68.7 um        6.0 mA      67.9 um        5.7 mA
79.5 um        8.0 mA      78.7 um        8.1 mA
90.3 um        7.9 mA      89.5 um        7.7 mA
101.1 um       8.0 mA      100.3 um       8.0 mA
111.9 um       7.2 mA      111.1 um       7.7 mA
122.7 um       7.5 mA      121.9 um       8.4 mA
133.5 um       14.6 mA     132.7 um       14.0 mA
=============  ==========  =============  ==========

The x coordinates are those of the die. The easternmost straps carry the
most, because the east stack of SRAMs and the cells beside it draw from
them alone.

Reset of the row
----------------

The pass-through stages of the streams have no reset, so that a core reset
of one block loses none of the other sectors' traffic. At power-up they hold
random values. Every block of the row must get ``rst_n`` low for at least 24
``clk`` cycles with ``ing_in_valid`` and ``res_in_valid`` held low at the
west end of the row, which flushes the 16 stages of the eight blocks before
the scheduler takes records. ``hresetn`` must be low for at least 2 ``hclk``
cycles within that time. After power-up each block may be reset alone, with
the minimum lengths of the interface specification.

Scan
----

Eight chains of 1,223 or 1,224 scan flops run from ``scan_in[k]`` to
``scan_out[k]``. Chain 1 starts with the 82 flops of the ``hclk`` domain,
followed by a lockup latch. Every scan flop passes its data inverted, so a
chain of even length shows ``scan_in`` true at ``scan_out`` and one of odd
length inverted; build/esm/scan_chains.txt lists each chain's length and
polarity. ``scan_out`` stays low while ``scan_en`` is low. In shift, both
clocks run at 10 ns with ``scan_en`` and ``test_mode`` high.
