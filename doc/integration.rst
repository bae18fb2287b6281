Integration notes
=================

The ESM block is a hard macro of 144.342 by 216.540 um (216.540 by 144.450
um in the derivative esm_wide) that is placed eight times in a row, west to
east, between the channel estimator and the uplink
scheduler. This document gives what chip integration needs beyond the
interface specification: the views, the abutment of the row, the supply
connection and the reset at power-up.

Views
-----

``make views`` collects the hand-off files of a layout into the views/
folder of its build folder. They are taken from the layout and the
constraints that the last sign-off run of that layout read, and the target
stops if the checksums of its final.def, final.gds or a mode's constraints
differ from those in that run's report (build/signoff/NAME/report.json).

Three sets are handed over, one for each hand-off layout, all with the
function of release 1.6 (doc/eco.rst): ``make fix-views`` writes the
1.06 GHz layout's into build/esm_status_saturated/views/, ``make
grade-views`` the 1.2 GHz grade's into build/esm_1200/views/ and ``make
wide-views`` the derivative's into build/esm_wide/views/. Each layout comes
from its own synthesis, so a set's netlist, DEF, GDS, SPEF and Liberty views
never mix with another's. The cell is named ``esm`` in all three.

Each layout holds the spare set of release 1.2, named ``spare_gNN_KIND``
(37 groups on the 1.06 GHz layout and the derivative, 38 on the grade), and
each group's tie cell drives all its inputs on the net ``spare_gNN_low``.
Their outputs are open. They carry dont_touch in the block's database, which
the DEF and the netlist do not hold, so a flow that reads the block's
netlist for a flat run must keep every ``spare_*`` cell and its tie net from
being removed or resized. No spare is used.

=================  ============================================================
File               Content
=================  ============================================================
esm.gds            layout, the final DEF merged with the layouts of the cells
                   and SRAMs
esm.lef            abstract: outline, pins, obstructions, M7 supply pins
esm_pins.txt       the pin order by edge
esm_ss.lib         timing at SS (0.63 V, 100 C)
esm_tt.lib         timing at TT
esm_ff.lib         timing at FF
esm.v              the final netlist, with the clock tree and the scan chains
esm.def            the final layout, as sign-off reads it
esm.odb            the final database of the router, which only the router's
                   own release reads (tools/README.rst); other tools take
                   esm.def
esm_ss.spef        parasitics for SS, from the sign-off extraction
esm_tt.spef        parasitics for TT, from the sign-off extraction
esm_ff.spef        parasitics for FF, from the sign-off extraction
esm_func.sdc       constraints of the functional mode, in plain SDC
esm_shift.sdc      constraints of scan shift, in plain SDC
sdc_readback.log   the read-back of both SDC files against the project's own
=================  ============================================================

Each Liberty view is written in a session of its own with only that corner
loaded, from constraints without a driving cell on the inputs. Timing that
involves the SRAMs rests on their typical-only views and is an estimate.

Parasitics
~~~~~~~~~~

The SPEF files are the extraction that the sign-off run made from the final
DEF with OpenROAD's extractor and the platform's rules, and the Liberty views
are timed on these same files. ASAP7 has a single set of extraction rules,
so the three files hold the same values. The router's own extraction
(build/esm/final.spef) reads about 8% more wire capacitance and is not handed
over.

Constraints
~~~~~~~~~~~

The SDC files are the project's constraints (constraints/esm_func.sdc and
esm_shift.sdc) as the timer holds them after reading them on the final layout,
written back with ``write_sdc``. Times are in ps and loads in fF. The
project's files take the reference of their port delays from a helper of the
sign-off installation, which picks the register whose clock arrives nearest
the mean of all registers of that clock. In the hand-off files that register
is named (``set_input_delay ... -reference_pin``), so they read in any SDC
timer without the helper. The register changes with every layout, and
sdc_readback.log names the one of each clock and mode. The files are
written with SS, TT and FF loaded together, so the named register is the one
nearest the mean at all three corners. Sign-off times each corner alone,
where the nearest register can be another one, so a port path can read up to
about a picosecond apart from sign-off's figure at one corner. The clocks
are propagated, since the netlist holds the clock tree.

Every input, the clocks included, keeps the driving cell of the project's
constraints, ``BUFx2_ASAP7_75t_R``. The files name it without a library, so
each corner takes the cell from its own library, as sign-off does, and a
session of any single corner reads them without a warning. Without the
drivers the port paths would no longer match sign-off. The Liberty views
leave the drivers out because ``write_timing_model`` would count the clock
port's driver into every arc. When the block is timed at the top from its
Liberty view or its netlist, the top's own drivers take the place of both.

``make views`` reads both files back (scripts/sdc_readback.tcl). For each
mode, OpenSTA reads esm.v, the kit's Liberty files of the three corners, the
SDC file and the three SPEF files, as a receiving team would. OpenROAD reads
esm.def with the project's own constraints and the same corners, as
sign-off does, with the clock gates' falling-only arc made unconditional in
run-time copies of the kit's sequential libraries (below). The worst setup
and hold slack of every path group at every corner and the worst slack
through every port must be equal to 0.001 ps, every register must see a
clock at each of its active edges in both sessions, and every command of the
SDC file must be an SDC command that the timer reads without a warning. The
target fails otherwise.

Clock gates in shift
~~~~~~~~~~~~~~~~~~~~

The block has 9,804 registers, counting the lockup latch and the eight SRAMs,
and 8,887 of the flops are clocked through its 60 clock gates
(``ICGx2_ASAP7_75t_L``). The test enable ``SE`` of every gate is the OR of
``scan_en`` and ``test_mode``, so in shift the case values on these ports
reach all 60 gates as a constant 1. The kit's Liberty view gives the ``CLK``
to ``GCLK`` arc of the gate in three timing groups: two falling-only groups
(``combinational_fall``) with the conditions ``(ENA) + (!ENA * SE)`` and
``(!ENA * !SE)``, and one group without a condition, which alone holds the
rising delay. OpenSTA disables the group without a condition once another
group between the same pins has a condition that is constant 1. With ``SE`` at
1 that is the case, and no rising edge passes the gate. ``report_edges`` shows
it on any gate in shift:

.. code-block:: text

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 19.71:22.03
     v -> v 19.31:21.37
   CLK -> GCLK combinational
     Disabled by constant
     Condition: !ENA*!SE
     v -> v 19.50:21.58
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 19.31:21.37

In func ``SE`` is 0 and ``ENA`` is not constant, so no condition is 1 and
every register is clocked. The cause lies in the gate's view and the timer,
not in the constraints. ``set_sense -type clock`` does not restore the arc,
and a generated clock on ``GCLK`` starts without the insertion delay up to
the gate.

esm_shift.sdc therefore holds the ports as the project's constraints do and
states the ``SE`` pin of every gate as rising (``set_case_analysis rising``).
The timer then cannot evaluate the conditions and keeps all three groups, so
the gated registers are clocked with the rising delay of the kit's own table.
No arc leads from ``SE`` to an output of the gate, and the setup and hold
tables of ``ENA`` for ``SE`` low equal its unconditional ones. The only other
change is that the falling edge behind a gate may come a fraction of a
picosecond later, from the group for ``SE`` low, and no register of the block
acts on that edge. OpenSTA warns once for each of these pins (Warning 1521,
propagated logic value 1 differs from constraint value). The statement is
written only where a mode holds the gates open, so esm_func.sdc has none. It
is made before the project's constraints are read, so that the reference
register of the port delays is chosen from all registers, as in sign-off.

The number of registers that see a clock at their active edges, with esm.v,
the kit's Liberty files and the SDC file:

=====  ====================  ==============
Mode   Files of release 1.0  Current files
=====  ====================  ==============
func   9,804                 9,804
shift  917                   9,804
=====  ====================  ==============

The shift file of release 1.0 also counted the ``clk`` port delays from a
register chosen among those 917. With it the worst shift hold slack read
22.669 ps at SS and 5.336 ps at FF, where the project's constraints give
19.959 and 6.623 ps, as the current file does.

The 1.2 GHz speed grade esm_1200 is the same function laid out from its own
synthesis at 833 ps, with the MCS store 18.3 um below the north edge of the
core (doc/plan.rst, "The MCS store lowered"). At the boundary the two grades
agree where a slot of the row needs it and differ in timing and power:

* Outline, pin order and pin shapes are those of release 1.2 in both:
  ``make fix-check-pin-places`` and ``make grade-check-pin-places`` compare
  every signal pin's layer and rectangle and the outline with
  flow/esm_1_2_pins.txt, written from release 1.2's abstract. The M7 supply
  straps, and so the supply pins, stand where they stand in release 1.2.
  Neither grade has an SLVT cell, and the esm.lef and esm_pins.txt of the
  two are byte-identical.
* The Liberty views are the grade's: ``clk`` at 833 ps, and on the stream
  path that binds between two copies the clock-to-output at SS is up to
  564.4 ps (``ing_out_tag[7]``) against 509.3 ps (``ing_out_data[101]``) at
  1.06 GHz. Between two copies of the grade at 833 ps the stream paths keep
  299.2 ps of setup slack at SS and 81.2 ps of hold slack at FF (``make
  grade-check-ports``), against 460.8 and 78.1 ps between two copies of the
  1.06 GHz layout at 943 ps. The AHB-Lite port is timed on ``hclk`` at
  400 MHz in both.
* The SDC files are written from the release's constraints, which take
  ``clk``'s period from the grade's design file. esm_func.sdc therefore
  holds ``clk`` at 833 ps and bounds ``rst_n`` and the ``hclk`` to ``clk``
  crossing at one period (833 ps). esm_shift.sdc shifts at 10 ns as the
  release's does, and bounds ``rst_n`` at the same functional period.
* Power on the sign-off workload at TT is 77.4 mW against 67.6 mW (the SRAM
  powers that the specification states, scaled by 1.2 / 1.06, and the
  logic's switching at the faster clock); leakage is 1.05 mW in both. Each
  M7 strap passes up to 10.0 mA (VDD at x = 3.8 um), 112 mA in all on each
  rail. The drop on the assumed M8 grid reads 1.09% at phase 0 and at most
  1.15% over the whole pitch, against 1.72% at 1.06 GHz (the table under
  Supply), so the chip's M8 and M9 grid has more room above the grade: judge
  the chip's grid drop against 2% less 1.15% where a row of the grade
  stands.

A row holds one grade. The stream paths between neighbours are timed only
between copies of the same grade (a 1.06 GHz block, run at 1.2 GHz, would
miss its own setup), and the row's ``clk`` is one clock at the grade's
period. Integration picks the grade for the whole row and takes all eight
copies' views from one set.

The derivative esm_wide is the same function at 1.06 GHz in an outline
turned for a row no taller than 150 um. A chip uses one outline: a row of
the derivative is 8 × 216.540 = 1,732.32 um long and 144.450 um tall,
against 1,154.74 by 216.540 um for the 1.06 GHz layout or the grade, and the
two outlines never mix in a row.

* Outline: 216.540 by 144.450 um (31,279 um²), 1.499 times as wide as tall.
  The eight SRAMs stand in one row against the north edge (doc/plan.rst,
  "Derivative esm_wide"), so the abstract's obstructions differ from those
  of the other outline everywhere.
* Pins: the same 512 signal pins as release 1.2, in the same order on each
  edge and on the same layers (``make wide-check-pin-order`` against
  flow/esm_1_2_pins.txt). The 202 stream pins of each side lie in a band
  from y = 3.07 to 31.90 um, each east pin at exactly the offset, layer and
  shape of its west counterpart. The south pins are grouped by interface at
  30%, 50% and 65% of the die width (AHB-Lite about x = 65 um, ``clk`` and
  ``rst_n`` about x = 108 um, scan about x = 141 um). The north edge has no
  pins. The pin places differ from release 1.2's, so the pin list
  (esm_pins.txt) is its own.
* Supply: VDD and VSS pairs of 0.544 um M7 straps every 10.8 um across the
  core, an extra pair halfway between them over each of the six vector
  SRAMs, and a pair every 2.7 um over the column of the norm and MCS stores
  (die x 198.7 to 215.5 um): 33 straps of each net, the supply pins. The
  drop analysis assumes the same M8 grid as for the other outline, measured
  from the top of the core (die y 139.05 um for the northmost VDD strap at
  phase 0), and ``make wide-grid-phases`` judges nine phases, among them those
  just before a strap enters at the north end and just after one leaves at
  the south end. The worst strap carries 4.9 mA (VSS at x = 40.7 um) at
  phase 0, 97.6 mA in all on VDD and 97.0 mA on VSS.
* Timing: ``clk`` at 943 ps as in the 1.06 GHz layout. The port registers
  of the streams stand inside the die (doc/plan.rst), and the
  clock-to-output of a stream output at SS is up to 488.9 ps
  (``ing_out_data[1]``) against 509.3 ps in the 1.06 GHz layout. Between two
  copies of the derivative the stream paths keep 416.1 ps of setup slack at
  SS and 98.1 ps of hold slack at FF (``make wide-check-ports``).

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
VDD and VSS straps of 0.544 um stand in pairs every 10.8 um across the core,
every 5.4 um east of x = 104 um and every 2.7 um over the MCS SRAM (die x
113.8 to 120.1 um). The chip's M8 and M9 grid feeds them from above, with a
via wherever an M8 strap crosses an M7 strap of its net.

The drop analysis of the block assumes M8 straps in VDD and VSS pairs 2.7 um
apart, a pair every 21.6 um, with the northmost VDD strap 4.32 um below the
top of the core (die y 211.14 um). The phase of that grid against the block
is the chip's choice. ``make grid-sweep`` repeats the analysis over the whole
pitch, with the pairs moved south by every twelfth of it and by the phases
at which a strap enters or leaves the M7 straps at either end, and ``make
grid-phases`` judges a shorter list in each sign-off that holds the sweep's
worst phase. On the three layouts that integration receives the worst point
is the MCS store at every phase:

=======================  ===============  ===============  =============================
Layout                   Worst VDD        Worst VSS        Sweep
=======================  ===============  ===============  =============================
esm_status_saturated     1.72% at 0.79    1.70% at 0.92    runs/drop_sweep_saturated.txt
esm_1200                 1.15% at 0.1667  1.15% at 0.4167  runs/drop_sweep_1200.txt
esm_wide                 1.00% at 0.0833  1.05% at 0.25    runs/drop_sweep_wide.txt
=======================  ===============  ===============  =============================

Each holds 2% at every phase, so the chip's M8 grid may take any phase at
that pitch. Between the sweep's steps the figure can be a little higher: on
the derivative, phase 0.19 of its list in make reads 1.057% on VSS, 0.003
points above the sweep's worst at 0.25. A coarser M8 pitch, or one without a
strap of each net within 21.6 um of the top edge, must be judged again. The
drop of the chip's own M8 and M9 grid comes on top of the block's, and the
two must be budgeted together.

The current that each M7 strap passes down to the block, at the power of the
sign-off workload (TT, 67.7 mW, including the SRAM power that the
specification states) with the M8 grid at phase 0, is given by ``make
strap-current`` after a sign-off run. In the release run (runs/release_1_0.rst)
it was:

=============  ==========  =============  ==========
VDD strap x    Current     VSS strap x    Current
=============  ==========  =============  ==========
3.8 um         9.0 mA      3.1 um         8.2 mA
14.6 um        8.4 mA      13.9 um        8.6 mA
25.5 um        5.2 mA      24.7 um        5.3 mA
36.3 um        5.7 mA      35.5 um        5.6 mA
47.1 um        7.3 mA      46.3 um        7.3 mA
57.9 um        4.2 mA      57.1 um        4.5 mA
68.7 um        5.5 mA      67.9 um        5.0 mA
79.5 um        7.1 mA      78.6 um        7.3 mA
90.3 um        6.7 mA      89.5 um        6.5 mA
101.1 um       5.3 mA      100.3 um       5.4 mA
106.5 um       3.3 mA      105.7 um       3.5 mA
111.8 um       2.6 mA      111.1 um       2.6 mA
114.6 um       2.5 mA      113.5 um       2.4 mA
117.2 um       3.0 mA      116.5 um       2.9 mA
120.0 um       2.0 mA      118.9 um       2.4 mA
122.6 um       1.6 mA      121.9 um       1.8 mA
125.4 um       1.5 mA      124.6 um       1.6 mA
128.1 um       2.4 mA      127.3 um       2.4 mA
130.8 um       3.3 mA      130.0 um       3.3 mA
133.5 um       5.3 mA      132.7 um       4.8 mA
138.9 um       4.8 mA      138.1 um       5.7 mA
=============  ==========  =============  ==========

The x coordinates are those of the die, at the first via of each strap. The
straps west of x = 104 um each feed about 10.8 um of logic and carry 4 to
9 mA. East of it the closer straps share the current of the SRAMs and the
cells beside them, and none carries more than 6 mA.

Power
-----

The chip's budget takes the power of each block on the sign-off workload
(the bench run ``workload``, a full pass of 496 pairs at the block's clock)
at TT, from sign-off's power check on the final layout with its extraction.
The SRAMs' part is the power of their own views plus what the specification
adds for each (3.0 mW for each 256x128, 2.0 mW for the 256x64 and 0.5 mW
for the 64x28 at 1.06 GHz, scaled by 1.2 / 1.06 for the 1.2 GHz grade), so
it is an estimate and errs high. Leakage is contained in the groups.

=====================  ====================  ========  ========
Group, mW              esm_status_saturated  esm_1200  esm_wide
=====================  ====================  ========  ========
clock tree             3.50                  4.01      3.47
sequential             10.08                 11.47     10.10
combinational          9.27                  11.44     9.14
SRAMs (macros)         44.71                 50.51     44.83
total                  67.57                 77.43     67.54
of it leakage          1.05                  1.05      1.05
logic (total − SRAMs)  22.86                 26.92     22.71
=====================  ====================  ========  ========

Of the SRAMs' part, the specification's additions are 20.50 mW (the
1.06 GHz layout and esm_wide) and 23.24 mW (esm_1200), and the views give
the rest, 24.21, 27.27 and 24.33 mW. The logic of the derivative draws
0.15 mW less than that of the 1.06 GHz layout, with 2% less wire (366,151
against 373,798 um). The figures are those of the record runs of release
1.6 (runs/release_1_6.rst).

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
