ECO in metal: STATUS bit 3 SATURATED
====================================

Runs fix_first, fix_layout and fix_record, on the spare layout
(build/esm_spares/final.def, runs/eco_spares.rst). The change makes STATUS
bit 3 read 1 while ``FRAMING`` or ``DROPPED`` holds 0xFFFF (doc/eco.rst).
Its gate-level form, the layout script and the goals (no cell added,
removed, resized or moved, at most 130 nets) were committed in af31c70,
before the first layout was built. The record run, ``make fix-signoff
RECORD=1`` at commit f7740c8, gave ``SIGNOFF PASS`` (29 checks) and wrote the
configuration's rows of runs/signoff.csv.

Patch
-----

eco/status_saturated/status_saturated.patch applies after the counter-clear
patch, with no offset or fuzz. The RTL change is four lines in the register
block. The bench changes were written from the patched specification alone.

======================  =========  =====================  =========
File                    Lines      File                   Lines
======================  =========  =====================  =========
doc/interface.rst       +18 -1     model/esm_model.py     +56 -1
rtl/esm_cfg_regs.sv     +4 -1      tests/test_model.py    +105
tb/esm_tb.sv            +197 -42   tb/README.rst          +60 -1
======================  =========  =====================  =========

The patched synthesis gives 40,880 cells against 40,799 for release 1.1. It
serves only as the reference of the equivalence checks, since the layout is
changed in metal.

First layout and its cause
--------------------------

Run fix_first (af31c70) connected six spares of group g34 as written first:
the OAI22 took the inverted AND of ``FRAMING``'s bits 14:0 straight from
its driver. The partial sign-off (parasitics, frozen, goals, slack, equiv,
rtl) passed, but with less margin than the release::

  setup slack at SS, func     +2.2 ps   (release 1.1: +30.9 ps)
  u_ingest/framing_count[0] -> eco_47257 (INVx1, 4 loads, 6.9 fF) -> ... -> framing_count[9]

That inverter also drives the counter's own increment, its worst path, and
the 30 um wire to g34 slowed it by 29 ps. The fix used another spare rather
than another cell: the BUFx2 of group g36, 6 um from the inverter, now takes
the long wire (d3d9895), so the inverter's net gains only the buffer's input.
The path through the change itself had 82 ps to spare in that run.

Layout
------

eco/status_saturated/eco.tcl connected seven spares and moved the D pin of
``u_regs/rsp_rdata[3]``::

  spares used 7, connections 27, nets rerouted 23
  used      spare_g36_buf        BUFx2_ASAP7_75t_R         62.856    50.490
  used      spare_g34_oai22      OAI22x1_ASAP7_75t_R       47.790    29.700
  used      spare_g34_aoi21      AOI21x1_ASAP7_75t_R       49.464    30.240
  used      spare_g34_nor2       NOR2x1_ASAP7_75t_R        49.464    28.890
  used      spare_g34_and3       AND3x1_ASAP7_75t_R        47.466    29.700
  used      spare_g34_nand3      NAND3x1_ASAP7_75t_R       48.546    29.160
  used      spare_g34_oai21      OAI21x1_ASAP7_75t_R       49.032    28.890

The filler stayed, nothing was placed, and the script found every cell in
its place with its master. The router left no marker and no antenna
violation. No timing repair followed.

==================  ======  ========
Figure              Goal    Measured
==================  ======  ========
cells added         0       0
cells removed       0       0
cells resized       0       0
cells moved         0       0
nets rerouted       130     25
==================  ======  ========

frozen passed base layers, ports, pin order, pins, outline and clock tree.
Of the 25 nets, 7 are new, 16 gained or lost a pin, and the router moved two
neighbours (``_00160_`` and ``net4515``), from a comparison of the two DEFs'
NETS sections. The fault ``fix_cell_resized``, one OA332 of the layout
resized in a copy of the DEF, must fail frozen:base_layers; it is planted in
the release run (runs/release_1_2.rst).

Timing and drop
---------------

Sign-off's timer, 5% OCV, all slack positive, so TNS is 0 at every corner:

==========================  ===================  ===================
Figure                      Spares               SATURATED
==========================  ===================  ===================
setup WNS, SS, func         +30.9 ps             +21.4 ps
setup WNS, SS, shift        +361.0 ps            +361.0 ps
hold WNS, FF                +7.7 ps              +7.5 ps
setup and hold TNS          0                    0
drop, phase 0 (worst rail)  0.68%                0.68%
drop, worst phase           not run              1.72% (0.79)
clock skew, SS              21.5 ps              21.5 ps
power, TT workload          67.7 mW              67.7 mW
==========================  ===================  ===================

The worst setup path is still the framing counter, ``framing_count[0]`` to
``framing_count[9]``, 9.5 ps slower than in the spare layout because of the
buffer's input and its 6 um of wire. The worst hold path is the stream input
``res_in_data[20]`` into the result chain, as before. ``make fix-paths``
gives the worst paths through the used spares::

  SS setup: framing_count[0] -> eco_47257 -> spare_g36_buf -> spare_g34_oai22
            -> spare_g34_nand3 -> spare_g34_oai21 -> rsp_rdata[3]/D    slack +74.8 ps
  FF hold:  core_address[5] -> spare_g34_aoi21 -> spare_g34_oai21
            -> rsp_rdata[3]/D                                          slack +54.4 ps

Own checks and views
--------------------

The hand-off views were written from the record run's extraction. Their
esm.lef and pin list are byte-identical to those of release 1.1, and the
Liberty views lie within 5.6, 6.4 and 6.1 ps of the routed block at SS, TT
and FF. ``make fix-signoff`` then passed every own check: the scan shift
simulation (8 chains), the floorplan check, the equivalence of the final
netlist with the patched RTL, the clock tree (263.2 ps insertion and 22.8 ps
skew at SS), SLVT (none), the stream budget (447.1 ps setup, 80.6 ps hold),
the pins, the SDC read-back (9,804 registers clocked in both modes), the
feed points, the reset simulation, the row bench and the handshake check on
the patched bench. The spare report counts the groups left whole::

  complete groups: 35 (placed, unused)
  note g34 is not complete: spare_g34_nor2 is in use (output Y on net fix_read_odd); ...
  note g36 is not complete: spare_g36_buf is in use (output Y on net fix_framing_full_n)
  largest distance: 18.17 um, from _73197_ at (110.54, 58.73) to its nearest group g24 at (117.31, 43.18)

Masks
-----

scripts/gds_layer_diff.py compared the spare layout's GDS with this one
(runs/drc_draws_1_2.rst, "Masks of the metal-only change"). No cell instance
was added or removed and no cell differs, so the base layers are those of
the spare layout. Thirteen layers changed, M1 to M7 and V1 to V6, so the fix
as routed costs 13 masks. On M1 only the landing pads of V1 changed. The
long nets of the change (``_00105_``, ``eco_13036`` and
``fix_framing_full_n``) went up to M7, because the router was free to use
every signal layer; a route held to M2 to M4 would have cost seven masks,
and was not tried.

=====  ==============  =================  =========
Layer  Only in spares  Only in SATURATED  Unchanged
=====  ==============  =================  =========
M1     33              40                 170,264
V1     33              40                 2,080,027
M2     189             272                615,324
V2     61              107                286,439
M3     149             276                521,309
V3     23              56                 118,340
M4     50              134                225,609
V4     7               23                 122,154
M5     17              80                 127,169
V5     2               18                 24,608
M6     6               40                 37,809
V6     2               8                  41,626
M7     3               12                 11,447
=====  ==============  =================  =========
