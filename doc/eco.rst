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

The ECO has its own folder, build/esm_counter_clear, and its own sign-off
configuration, signoff/esm_counter_clear.toml. ``make signoff`` builds and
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
