ECO: counter clear
==================

Runs eco_layout and eco_record, at commit 83b2460 (layout scripts and patch
as in 355e0c1), on the signed-off layout of release 1.0 (commit 1754d35,
build/esm/final.def). The ECO makes a write clear ``FRAMING`` or
``DROPPED`` (doc/eco.rst). ``make eco-final`` built the layout, and
``signoff run signoff/esm_counter_clear.toml --record`` gave ``SIGNOFF PASS``
(30 checks, the fault for a patch that no longer applies caught) and wrote
the ECO's rows of runs/signoff.csv.

Patch
-----

eco/counter_clear/counter_clear.patch, against release 1.0:

======================  =========  =====================  =========
File                    Lines      File                   Lines
======================  =========  =====================  =========
doc/interface.rst       +31 -6     model/esm_model.py     +73
rtl/esm.sv              +6         tests/test_model.py    +88
rtl/esm_ahb_slave.sv    +1 -2      tb/esm_tb.sv           +471 -8
rtl/esm_cfg_regs.sv     +6         tb/README.rst          +71 -10
rtl/esm_ingest.sv       +13 -2
======================  =========  =====================  =========

Cones
-----

The register comparison of the two RTL versions found 35 registers whose
next state changed: ``u_ahb/hresp``, ``u_ahb/state[1]``, ``u_regs/rsp_error``,
``u_ingest/framing_count[15:0]`` and ``u_ingest/dropped_count[15:0]``. The
port ``hresp`` also differs, as the output of ``u_ahb/hresp``. No register
was added. Their fan-in cones in the patched netlist hold 316 gates with 177
inputs (155 register outputs and 22 ports).

::

  changed registers 35, cone gates 316, cone inputs 177
  cells added 316, removed 146, resized 0, moved 0, nets rerouted 526

The 146 removed cells are the gates of the released cones (133 from
synthesis, 13 from the flow's repair) that drove nothing once the registers
took their new cones. Legalization placed two new gates more than 12 rows
from their starting places (eco_47357 by 3.9 um), where no nearer site was free.
The router left no marker and no antenna violation.

Timing stage
------------

flow/eco.tcl read the edited layout on the router's extraction and found one
setup miss at SS, through the new framing counter logic:

::

  figure                         before      after
  setup WNS, SS                    -7.9       14.1
  setup TNS, SS                    -7.9        0.0
  hold WNS, FF                      5.7        5.7
  changes: 3 resized, 11 nets rerouted

It resized two of the new gates and one inverter of the release
(``_46069_``, INVx4 to INVx1 on the net of ``u_regs/cfg_users[2]``, which
fans out into the new cones), and routed their 11 nets again.

Sign-off
--------

Setup and hold at SS and FF in func, from sign-off's extraction with 5% OCV.
The release's figures are those of run release_1_0. TNS is 0 wherever the
worst slack is positive.

=========================  ==============  ==============
Figure                     Release 1.0     ECO
=========================  ==============  ==============
setup WNS at SS            +37.0 ps        +30.9 ps
setup TNS at SS            0               0
hold WNS at FF             +7.2 ps         +7.7 ps
hold TNS at FF             0               0
drop VDD, VSS (phase 0)    0.62%, 0.68%    0.62%, 0.68%
placed cells               46,676          46,846
cell area                  7,676.7 um2     7,691.2 um2
power (estimate)           67.7 mW         67.7 mW
mutants, all and control   93.3%, 85%      93.3%, 90%
=========================  ==============  ==============

[frozen] against build/esm/final.def:

::

  pass ports: 0 changes          pass clock_tree: 0 changes
  pass pin_order: 0 changes      pass placement: 0 changes
  pass pins: 0 changes           pass listed: 0 frozen.except names that match no change
  pass outline: 0 changes        note: placement: frozen.except allows 146 changes
  cells_added=316 cells_removed=146 cells_resized=1 cells_moved=0 nets_rerouted=700

The goals (cells added at most 400, removed 320, resized 20, moved 0, nets
rerouted 1,000) were derived from the 316 gates of the cones. The ECO script
had been run once on the layout while it was written, before they were set.
Sign-off counts 700 rerouted nets where the script counts 526 and the
timing stage 11, since it compares every net's wires with the start's.

Paths through the ECO's cells
-----------------------------

``make eco-paths`` (sign-off's extraction, 5% OCV). The worst setup path of
the block is now the framing counter's own increment and clear logic:

::

  u_regs/cfg_users[2]/QN -> eco_45497 ... eco_47258 (fanout 16) -> eco_47261 (15)
    -> eco_47262 -> u_ingest/framing_count[0]/D      SS setup slack  +29.9 ps
  u_ingest/framing_count[0]/QN -> eco_47246 ... eco_47284
    -> u_ingest/framing_count[9]/D                   SS setup slack  +30.0 ps
  u_ingest/dropped_count[3]/QN -> eco_47335 -> eco_47336
    -> u_ingest/dropped_count[3]/D                   FF hold slack   +44.6 ps

The worst hold path through the ECO's cells, from ``hresetn`` to
``u_ahb/state[1]``, has 15.4 ps at FF. The block's
worst hold path (+7.7 ps, ``res_in_data[20]`` into the result chain) does
not touch the ECO.

Own checks on the ECO's layout
------------------------------

In the release run (runs/release_1_1.rst) every own check passed on the
ECO's layout: the scan shift through all eight chains, the floorplan, the
equivalence of the final netlist with the patched RTL, the clock tree
(263.2 ps insertion and 22.8 ps skew at SS, the tree being frozen), SLVT
(0 of 46,846 logic cells), the stream budget between copies (445.9 ps setup
at SS, 80.6 ps hold at FF), pin match, the Liberty views (within 5.6, 6.4
and 6.1 ps at SS, TT and FF), feed points, the four-state reset simulation,
the row bench and the handshake check of the patched bench. The drop at the
other phases of the chip's grid is that of release 1.0 to within 0.01 point
(worst VDD 1.72% at phase 0.79, VSS 1.71% at 0.92).

What went wrong on the way
--------------------------

* A flat synthesis of the patched RTL differs from the release's far from
  the change: comparing the cones of the two netlists by structure marked
  7,758 of the register inputs as changed. The registers are now compared on
  the RTL, which marks 35.
* The first whole sign-off run of the ECO failed its fault
  ``patch_not_applying``: started from make with the ECO's folder as
  ``BUILD``, the command passed make's variables on to the fault's
  ``make eco-patch``, which then found nothing to do. The sign-off command
  now runs without them. The fault's message also appeared in make's echo
  of the recipe on a clean copy, and is now printed only.
* The bench's thirteenth run broke sign-off's limit of twelve runs, so the
  counter-clear sequence runs at the end of framing.
* The patched specification first took H as the edge that ends the write's
  data phase, which cannot come before the request, and now takes the edge
  that ends its first cycle.
