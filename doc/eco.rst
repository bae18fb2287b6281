Function changes after release 1.0
==================================

The function handed over is that of release 1.0's RTL with three patches,
applied in turn to a copy of the project with no offset or fuzz: the
counter clear (release 1.1), STATUS bit 3 SATURATED (release 1.2) and the
SECTOR write mend (release 1.6). rtl/ and the first two patches stay as
released. Each patch changes the specification, the RTL and the testbench,
and the first two the model too.

Each hand-off layout is built from its own synthesis of that function with
the release's flow and constraints, and the spare set of release 1.2 is
placed on the repaired layout before the final stage:

====================  =======  ============  ==========================
Configuration         clk      Outline       Folder
====================  =======  ============  ==========================
esm_status_saturated  943 ps   as specified  build/esm_status_saturated
esm_1200              833 ps   as specified  build/esm_1200
esm_wide              943 ps   turned        build/esm_wide
====================  =======  ============  ==========================

``fix-STAGE``, ``grade-STAGE`` and ``wide-STAGE`` run one stage in a folder,
and ``fix-signoff``, ``grade-signoff`` and ``wide-signoff`` sign a layout off
with the project's own checks and its drop phases.

Releases 1.1 and 1.2 were carried by an ECO on release 1.0's layout, a spare
layout and a change in metal only, described in the sections after the
mend. Their scripts stay in eco/ and scripts/, and ``make signoff`` at
commit a24c102 builds and signs them off. The current build and CI do not
run them.

SECTOR write mend
=================

A ``SECTOR`` write takes effect at the end of its clearing cycle, as every
accepted write does, and from the next cycle on the loader, ``LOADED`` and
COMPLETE act on the new sector. A beat judged in the clearing cycle meets
the old sector and the old load, and a beat judged later meets the new
sector with the loader holding, so each beat, each completing frame and
each pass start falls wholly before or wholly after the write. The patch is
eco/sector_write/sector_write.patch.

In the RTL the register block passes the strobe of the clearing cycle
(``sector_accept``) to the loader, beside the strobe registered one cycle
later (``sector_write``). At the end of the clearing cycle the loader enters
its hold state with no reference user, its idle-gap timer restarts and every
``LOADED`` flag clears, a flag set at the same edge included. A load
captured up to then never sets its flag: the flag that it would set at the
end of the next cycle is cleared by ``sector_write``, and later ones are
cancelled in the norm pipeline, as before. Because the loader holds from the
cycle after the clearing cycle, capture and the framing count need no term
of their own for the write. No register is added.

============================  ==========================================  =========
File                          Change                                      Lines
============================  ==========================================  =========
doc/interface.rst             the write's cycle for the loader, LOADED    +38 -23
                              and COMPLETE, and the nine points below
rtl/esm_cfg_regs.sv           strobe of the clearing cycle as a port      +5 -2
rtl/esm_ingest.sv             loader, gap timer and LOADED on that        +16 -6
                              strobe
rtl/esm.sv                    the strobe between the units                +3
tb/esm_tb.sv                  SECTOR sweep in auto_frames, beat around    +178 -5
                              the write in framing, reset minimum at
                              the running period
tb/README.rst                 the two sequences and their checks          +56 -8
============================  ==========================================  =========

The specification also gains, without a change of behaviour: the cycle in
which the loader judges a beat, the PASS and ERROR rules of the start
cycle, the reference user after a ``SECTOR`` write, the latency of the
``LOADED`` flags and of COMPLETE, the framing error of a load left open at a
pass start, the clearing cycle of every register, ``hreadyout`` outside a
data phase, and the ``rst_n`` minimum of the 1.2 GHz grade (13 cycles, from
the 10.0 ns derived in doc/plan.rst).

The model is unchanged, since it holds the arithmetic, the records and the
counters but not the loader's timing.

ECO: counter clear
==================

Release 1.1 adds one function to release 1.0: a write to ``FRAMING`` or
``DROPPED`` sets that counter to 0, so that firmware can count framing errors
and dropped beats over a frame without a core reset. The change is made as
an ECO on the signed-off layout of release 1.0. rtl/, constraints/ and flow/
stay as released, so ``make`` still builds the 1.0 database, and the ECO
edits that database where the patched registers' logic differs.

The change
----------

In release 1.0 both counters were read-only and only a core reset cleared
them. The patched specification makes them RC registers (doc/interface.rst
as patched, "Counter clear"):

* An accepted write sets the counter to 0, whatever its data bits 15:0 hold.
  Bits 31:16 set, PASS high or the core in reset end the write with ERROR and
  change nothing, as for every other register.
* The write takes effect at the end of the clearing cycle, which ends with
  the fourth rising ``clk`` edge after the ``hclk`` edge that ends the first
  cycle of the write's data phase.
* A clear and an increment of the same counter in one cycle leave it at 1,
  because that cycle's event belongs to the new count.

The RTL change is small. The fabric side no longer answers a write to the
two counters with ERROR, the register block decodes the write into a clear
strobe for each counter and checks bits 31:16, and the loader's counters
take the strobe. No register is added.

============================  ==========================================  =========
File                          Change                                      Lines
============================  ==========================================  =========
doc/interface.rst             RC counters, clearing cycle, same-cycle     +31 -6
                              rule, ERROR list
rtl/esm_ahb_slave.sv          counters leave the read-only decode         +1 -2
rtl/esm_cfg_regs.sv           bits 31:16 checked, clear strobes           +6
rtl/esm_ingest.sv             clear of each counter                       +13 -2
rtl/esm.sv                    clear strobes between the units             +6
model/esm_model.py            model of the two counters                   +73
tests/test_model.py           tests of that model                         +88
tb/esm_tb.sv                  clears in ahb_errors, counter_clear         +471 -8
                              sequence at the end of framing
tb/README.rst                 the new sequence and its checks             +71 -10
============================  ==========================================  =========

All of it is one patch, eco/counter_clear/counter_clear.patch, made against
release 1.0.

How make builds it
------------------

At commit a24c102 the ECO has its own folder, build/esm_counter_clear, and
its own sign-off configuration, signoff/esm_counter_clear.toml. ``make signoff`` builds and
signs off release 1.0, then builds the ECO and signs it off with the same
steps and the same own checks. Each step can also be made alone:

================  ===============================================================
Target            Step
================  ===============================================================
eco-patch         copies rtl/, tb/, model/, doc/, tests/ and design.json into
                  src/ and applies the patch, which must apply with no offset
                  or fuzz; writes the patched file lists and design.json
eco-synth         the release's synthesis script on the patched RTL
eco-layout        finds the changed registers, builds their cones into the
                  routed release database and routes them (eco/counter_clear/eco.tcl)
eco-final         the release's timing ECO stage (flow/eco.tcl) and final stage
                  on that layout
eco-views         the hand-off views of the ECO's layout, as for the release
eco-signoff       sign-off of the ECO's layout and the project's own checks
eco-paths         the worst paths through the ECO's cells at SS and FF
================  ===============================================================

Within the ECO's folder the release's rules serve from the timing ECO stage
on: the Makefile runs itself with ``BUILD`` set to that folder and with the
patched RTL and bench lists, and leaves out the stages from floorplan to
route there.

Cones
-----

Synthesis of the patched RTL gives a netlist whose gates share no names with
the release's, and a flat synthesis restructures logic far from the change,
so the two netlists are not compared gate by gate. scripts/eco_cones.py
compares the released and the patched RTL instead, register by register,
with Yosys (``equiv_make`` and ``equiv_simple``, with only register outputs,
macro outputs and ports named, so that each register's next-state function
is compared whole). The registers whose function differs are the changed
ones: ``u_ahb.hresp``, ``u_ahb.state[1]``, ``u_regs.rsp_error`` and the 32
counter bits. Their whole fan-in cones, back to registers, macros and ports,
are taken from the patched netlist: 316 gates with 177 inputs. A register
that the patched netlist has and the release lacks stops the script, because
it would need a place in a scan chain.

Layout
------

eco/counter_clear/eco.tcl reads the final database of release 1.0 and:

1. removes the filler and opens the router's incremental mode;
2. connects each cone input to its net in the layout, by the name of the
   register, macro or port that drives it (a port's new loads go behind its
   input buffer);
3. creates the cone gates under new names (``eco_`` and the synthesized
   name) and their nets;
4. moves the D pin of each changed register to its new cone;
5. removes every gate that no longer drives anything, back from the nets
   that the registers left;
6. places the new gates at the mean place of the cells that they connect to
   and legalizes them with every other cell locked;
7. destroys the wires of every net that gained or lost a pin, routes those
   nets again, puts the filler back and checks placement, routing and
   antennas.

It reports every register changed, every cell added, removed, resized or
moved, and every net routed again (build/esm_counter_clear/counter_clear.rpt).
flow/eco.tcl then repairs whatever timing the edit broke, as it would after
the route, and the final stage writes the DEF, netlist, SPEF and GDS.

The removed cells are the only cells of the start that may go. They are
listed under ``except`` in the [frozen] table of signoff/esm_counter_clear.toml,
written by scripts/eco_frozen.py from the report.

Views
-----

``make eco-views`` writes the same hand-off set as for release 1.0 into
build/esm_counter_clear/views, from the ECO's final layout and its sign-off
extraction (doc/integration.rst).

Spare cells
===========

Release 1.2 places spare cells in the signed-off layout of release 1.1, so
that a small fix found after the chip's base masks are cut costs metal
masks only. The function stays that of release 1.1, and no cell of that
layout moves.

Spare set
---------

A fix made by hand in metal uses simple gates. The counter-clear ECO shows
what the logic of this block needs: of the 316 gates that synthesis gave its
cones, 36% were inverters, a quarter AND and OR gates of two to five
inputs, a third AND-OR and OR-AND gates, and the rest XOR gates and buffers.
Done in spares, an AND-OR gate becomes an AOI or OAI gate and an inverter,
and a fix that lengthens a path also needs a buffer. One group therefore
holds:

==========================  =====  ===============================================
Cell                        Count  Use
==========================  =====  ===============================================
INVx2                       2      polarity, and the select of the multiplexer
BUFx2, BUFx4                1, 1   a long new wire, a new fanout, a hold delay
NAND2x1, NOR2x1             1, 1   two-input terms
AND2x2, OR2x2               1, 1
NAND3x1, NOR3x1             1, 1   three-input terms and the first level of a
AND3x1, OR3x1               1, 1   wide AND or OR
AOI21x1, OAI21x1            1, 1   AND-OR and OR-AND terms
AOI22x1, OAI22x1            1, 1
XOR2x1                      1      comparison and parity
AO22x1                      1      two-input multiplexer with an inverter, since
                                   the kit has no multiplexer cell
TIELOx1                     1      holds every input of the group at 0
==========================  =====  ===============================================

All are RVT at the drive of the release's own control logic. A group is 19
cells, 7.5 um of row. Release 1.1 has 46,846 logic cells (tree and
repair buffers included, filler and taps not), and 1.5% of that is about
700 cells, so the layout gets 37 groups, 703 cells of which 666 are gates.
The set is stated in eco/spares/spare_set.txt, which the placement script
and the distance check both read.

The set has no flip-flop. The kit's scan flip-flop would need a clock, and
a spare flip-flop joined to the tree now would add a sink to every group
and a cell that the tree builder must leave alone. Joined later, its clock
pin would change the clock tree, which a metal-only change keeps. A fix that
needs a register therefore still needs new base layers.

Places
------

The target is that every logic cell lies within 20 um of a complete group,
measured from the cell's centre to the farthest member of the group, so a
fix within the block reaches a whole group over a short wire. 
scripts/spare_plan.py reads the final DEF of release 1.1 and sets 31 group
centres over the whole standard-cell area (a farthest-point start, then
steps of each centre towards the farthest cell that it serves, keeping the
best), which brings every logic cell within 17.1 um of a centre. It then
adds six centres where the registers of the control units (``u_ahb``,
``u_regs``, ``u_sequencer``, ``u_ingest`` and ``u_ranker``) lie farthest from
any group. Their mean distance to a centre falls to 7.0 um, against 8.6 um
for all logic cells.

eco/spares/spares.tcl then reads the final database of release 1.1,
removes the filler, finds the free stretch of each row by query, and puts
each member of a group, widest first, into the free sites that bring it
nearest its group's centre. The groups spread less than 2 um about their
centres. Every other cell is locked while the spares are legalized, and
the script stops if any cell of release 1.1 changed. Each group's tie cell
drives all 44 inputs of its group on one new net (``spare_gNN_low``), and
the outputs are left open. The spare cells and tie nets are marked
``dont_touch`` in the database, so that a later timing repair leaves them.
The router adds the 37 tie nets, and the filler goes back in.

The layout is judged against release 1.1 by signoff/esm_spares.toml, whose
[frozen] table keeps the ports, pin order, pins, outline, clock tree and
placement, with no exception. Its goals follow from the set alone: 703 cells
added, none removed, resized or moved, and at most 800 nets routed again
(the 37 tie nets, and about one neighbouring net for each spare cell that
the router must route around). ``make check-spares`` measures the largest
distance on the final layout with scripts/spare_distance.py, counting only
complete groups whose cells are all unused, and fails over 20 um.

ECO in metal: STATUS bit 3 SATURATED
====================================

Release 1.2 also adds one function, made in metal only on the spare layout:
``STATUS`` bit 3 SATURATED reads 1 while ``FRAMING`` or ``DROPPED`` holds
0xFFFF. Its patch, eco/status_saturated/status_saturated.patch, applies to
the project after the counter-clear patch and changes the specification
(doc/interface.rst as patched: the bit, and the sampling cycle of a read),
the RTL, the model and the testbench. In the RTL the register block's read
multiplexer gains the bit, as the OR of the two counters' all-ones terms. No
register is added.

Gate-level change
-----------------

The changed register is ``u_regs.rsp_rdata[3]``, which takes the read data of
an access. Its new next state is its old one, ORed with the term that loads
SATURATED::

  rdata3 = rdata3_old | (access_valid & !mcs_capture & status & index_1 & saturated)
  status = a6 | (!a5 & !a4)            (neither BASE nor NOISE)
  index_1 = a0 & !a1 & !a2             (core_address)

The release's registers have inverted outputs only, and the counter-clear ECO
left the inverted AND of bits 14:0 of each counter on a net of its own, so
six gates of one spare group and a spare buffer do it, written out in
eco/status_saturated/gates.txt:

=========  ===================================================  ===================
Spare      Function                                             Output
=========  ===================================================  ===================
BUF (g36)  the AND of ``FRAMING``'s bits 14:0, inverted          ``fix_framing_full_n``
OAI22      all ones of ``FRAMING`` or of ``DROPPED``             ``fix_saturated``
AOI21      neither BASE nor NOISE, inverted                      ``fix_status_page_n``
NOR2       ``access_valid`` and a0                               ``fix_read_odd``
AND3       not ``mcs_capture``, not a1, not a2                   ``fix_index_low``
NAND3      the three terms above, inverted                       ``fix_set_n``
OAI21      the old next state ORed with the set term             ``fix_rdata3``
=========  ===================================================  ===================

Group g34 lies beside the register block's decode, within 13 um of the
register and 8 um of the address registers. The old next-state net keeps its
driver, an inverter that then drives nothing.

The first layout connected the FRAMING term to the OAI22 directly. Its
sign-off timing put setup at SS at +2.2 ps, against +30.9 ps in release
1.1, on ``framing_count[0]`` to ``framing_count[9]``: the same inverted AND
feeds the counter's own increment, and the 30 um wire to g34 slowed it. The
buffer of group g36, 6 um from that driver, now takes the long wire, so the
counter's net gains only the buffer's input. The SATURATED path itself had
82 ps to spare.

eco/status_saturated/eco.tcl reads the spare layout's final database, opens
the router's incremental mode without removing the filler, takes each used
spare off its tie net and connects it as the file says, moves the register's
D pin to the new net, destroys the wires of every net that gained or lost a
pin and routes them again. It stops if any cell, filler included, was added,
removed, moved or resized, and if the route leaves a marker or an antenna
violation. No timing repair follows, since it would resize cells.

signoff/esm_status_saturated.toml keeps the base layers, ports, pin order,
pins, outline and clock tree of the spare layout. Its goals were set from the
gate-level change before the layout was built: no cell added, removed,
resized or moved, and at most 130 nets routed again, for the 21 nets that
gain or lose a pin (six new nets, thirteen that gain a load, the register's
old D net and the group's tie net) and up to five neighbouring nets for each
that the router may move. The buffer added two nets to the 21 (its output
and g36's tie net) after the goals were set, and they were left as they
were. A fault that resizes one cell must fail
frozen:base_layers.

How make builds release 1.2
===========================

At commit a24c102 each step has a folder and a sign-off configuration of its own:
build/esm_spares with signoff/esm_spares.toml, and build/esm_status_saturated
with signoff/esm_status_saturated.toml. ``make signoff`` builds and signs
off release 1.0, the counter-clear ECO, the spare layout and the metal-only
change in turn, each with a partial sign-off, its views, the whole sign-off
and the project's own checks. Within both new folders the release's rules
serve from the timing ECO stage on, which there only copies the routed
database, since a repair would resize cells.

================  ===============================================================
Target            Step
================  ===============================================================
spares-layout     plans the group centres on the ECO's final DEF
                  (scripts/spare_plan.py) and places and routes the spares
                  (eco/spares/spares.tcl)
spares-final      the final stage on that layout
spares-views      the hand-off views of the spare layout
spares-signoff    its sign-off and the project's own checks, with
                  ``check-spares`` (largest distance to a complete group,
                  at most 20 um)
fix-patch         copies the project and applies the counter-clear and the
                  SATURATED patch in turn, each with no offset or fuzz
fix-synth         the release's synthesis of the patched RTL, the reference
                  of the equivalence checks
fix-layout        connects the spares on the spare layout
                  (eco/status_saturated/eco.tcl and gates.txt)
fix-final         the final stage on that layout
fix-views         its hand-off views
fix-signoff       its sign-off and the project's own checks, with the spare
                  report (groups left whole)
fix-paths         the worst setup and hold paths through the used spares
================  ===============================================================

scripts/make_patch.sh writes the SATURATED patch from a copy of the
counter-clear patched project and the changed copy, and
scripts/gds_layer_diff.py compares two GDS files layer by layer, which gives
the masks that the metal-only change costs.
