First whole sign-off
====================

The routed block was signed off three times with ``make signoff``, each
from a clean checkout: the whole ``signoff run signoff/esm.toml`` in both
modes at SS, TT and FF, then the scan shift check of the final netlist, the
floorplan check of the final DEF, the equivalence of the final netlist with
the RTL and the project's own checks. A whole run took 24 to 25 minutes,
sign-off alone about 12.

=================  =========  ============================================
Run                Commit     Verdict
=================  =========  ============================================
signoff_first      6600518    FAIL: structure, crossings, electrical, ir,
                              record
signoff_second     77914cc    OPEN: crossings (reset/rst_n, pending)
signoff_third      303c938    PASS, 27 checks
=================  =========  ============================================

Before the first whole run
--------------------------

Timing and the electrical checks alone (``--only slack,electrical,clocks``)
on the first route showed two misses:

::

  fail hold/shift/SS: -0.10323 ns (at least 0), u_ahb/req$_SDFFE_PP0P_/QN to
    u_regs/u_req_sync/meta$_DFF_P_/D; 41 of 20544 endpoints miss
  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]

The 41 endpoints are the data pins of the core-side handshake registers,
which in shift take SI and capture nothing from the fabric. Their hold check
is removed in shift alone (62120ad); in func the crossing keeps its bound.
``scan_in[0]``, whose chain starts with the hclk segment, needed no hold
delay and met its first flop directly, so each scan input now has a buffer
beside its pin (0e4087f).

First run
---------

::

  fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]
  fail unlisted/func: 786 crossings with no [[crossing]] entry
  fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...
  fail drop/VDD: 2.7439 % (at most 2), 19.2 mV at u_mcs_store/u_sram/u_macro (116.017, 209.16)
  error run: runs/signoff.csv has no row for esm

``htrans[0]`` is unread by design, and the crossings of the handshake and of
``rst_n`` were not yet listed in signoff/esm.toml (5116f58). The scan
outputs had since been given an AND gate on ``scan_en``, and now have a
buffer between gate and pin (0962508).

The drop sat on the 6 um tall MCS SRAM, 16 mV below the cells beside it.
Its current reaches the grid over one M6 strap of each net and then along
the M7 straps from the nearest source, which was 7.4 um south of it. VSS,
whose source then lay over the SRAM, dropped 7.9 mV there. Wider M5 straps
over the SRAM (7cc54ca) took 1.9 mV off. The chip's M8 straps are now taken
as VDD and VSS pairs 2.7 um apart every 21.6 um, the northmost pair over
the top row of SRAMs, and the drop is judged at their crossings with the
M7 straps.

===================================  ==========  ==========
MCS SRAM drop                        VDD         VSS
===================================  ==========  ==========
first run                            2.74%       1.13%
wider M5 straps                      2.47%       1.13%
M8 pair over the top row             1.34%       1.13%
===================================  ==========  ==========

Second run
----------

Only the reset crossing failed, and it stood in signoff/pending:

::

  fail reset/rst_n: rst_n reaches u_eesm.u_clock_gate.u_cell.ENA, which is no
    flip-flop, ... and 575 more

Synthesis had built the test-mode bypass of the reset synchronizer as one
OA222 whose consensus term reads ``rst_n``, so holding ``test_mode`` at 0 did
not cut it. A trial build with the bypass term kept apart passed the check,
and the RTL took that form in 4e64ffb. The pending row was dropped.

Third run
---------

::

  SIGNOFF PASS esm: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

=============================  ==============  ==============  ==============
Figure                         First           Second          Third
=============================  ==============  ==============  ==============
setup slack (SS)               +37.2 ps        +29.4 ps        +41.1 ps
hold slack (FF)                +9.1 ps         +2.2 ps         +10.0 ps
VDD drop                       2.74%           1.34%           1.34%
power (TT, workload)           67.6 mW         67.5 mW         67.7 mW
cell area                      7,645 um²       7,627 um²       7,671 um²
router and deck markers        0               0               0
=============================  ==============  ==============  ==============

The worst setup path of the third run is the EESM exp unit's
``binv_0[7]`` to ``partial_high_1[24]``, the same as at placement, and the
worst hold paths are scan shift paths at FF. The registers on port paths lie
within 4.8 ps of the mean clock arrival at SS (the limit is 47 ps), and the
stream paths between two copies on the hand-off views keep at least 388 ps
of setup slack at SS and 92 ps of hold slack at FF.

The project's checks of the third run:

===========================  ========================================
Check                        Result
===========================  ========================================
scan shift, final netlist    8 of 8 chains pass
floorplan, final DEF         passed
equivalence with the RTL     equivalent (scan_en at 0)
check-clock                  PASS (SS 266.1 ps, 18.5 ps skew)
check-slvt                   PASS (3 of 46,570 cells)
check-ports                  PASS
check-pins                   PASS
check-liberty                FAIL, see below
xprop                        PASS
===========================  ========================================

``make check-liberty`` stops at every corner before it times anything:

::

  FAIL SS: the view session stopped early
    Error: 171 /tmp/tcl_AZCDxE.v line 2, syntax error

The check builds a wrapper module from the view's ports, and the views list
the supply pins VDD and VSS with the direction ``power`` and ``ground``,
which the wrapper declares as ports. The views are not compared with the
layout until the check skips supply pins, so ``make signoff`` still fails.

Not checked
-----------

The SRAM timing and power rest on typical-only views. The drop rests on the
assumed M8 straps, and a chip grid whose nearest VDD strap lies 7 um from
the MCS SRAM reads 2.5% there. Hold at FF keeps 10 ps in this run but read
2.2 ps on a stream input in the second, so the margin of the flow is thin
at the edges.
