Closure at the corrected outline
================================

The block was closed again after six changes: the die made 1.5 times as tall
as wide, the ``hclk`` to ``clk`` crossing bounded at one ``clk`` period, the
request registers of the fabric held until the acknowledge falls, an ECO
stage after the route, M7 straps added over the east quarter, and a fault
for each of the project's own checks. The flow reruns from synthesis in
about three minutes on 8 threads, so each change was judged on a whole
layout. The closing run is runs/release_1_0.rst.

Outline
-------

The core had been snapped to 1.5 times its width, and the die, with its
1.08 um margin on every side, came out 144.34 by 215.19 um, a ratio of
1.491. The core now takes the 794 rows that bring the die nearest 1.5 times
its width (04cc862): 144.342 by 216.540 um, 0.027 um taller than 216.513.
The floorplan check holds the die's ratio within one row and the routed
utilization at 56% within one point. It judges utilization only on a layout
with filler, since the placed one has no tree or repair buffers (54.8%
there).

Crossing
--------

The bound from ``hclk`` to ``clk`` fell from 2,500 to 943 ps (04cc862). On the
views of the closing layout the worst such path, ``u_ahb/req_wdata[7]`` to
``u_regs/core_wdata[7]``, takes 219.5 ps at SS, 693.7 ps inside the bound,
against the 1,886 ps that the handshake leaves before the core takes the
data::

  u_regs/core_wdata[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)    913.11  219.46  693.66 (MET)
  u_regs/core_address[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  911.63  215.39  696.23 (MET)

The new testbench check of the register handshake (``make
handshake-check``), with the data held from the rise of ``req`` to the fall
of ``ack``, failed in every run on the RTL as frozen. The fabric loaded the
address of a pipelined transfer on the first ``hclk`` edge after dropping
``req``, often before the core dropped ``ack``. The core takes the data only
in the first cycle of its synchronized request, so no wrong value was ever
taken, but the crossing entry in signoff/esm.toml described a stability that
the RTL did not have. The address phase now goes into its own registers, and
the request registers load only on the edge that raises ``req`` (ae474a1,
11 flops). All twelve runs then pass, from 120 handshakes (workload) to 1,300
(handshake_resets), and the fault that reloads the registers during a
handshake fails every run.

ECO stage
---------

flow/eco.tcl reads the routed database with the SS, TT and FF libraries and
the router's extraction, repairs slew, capacitance, setup and hold where a
check fails, legalizes only new and resized cells, reroutes the nets they
touch, and writes eco.rpt. On the first layout with the held request
registers the routed block missed hold at FF by 1.1 ps on three endpoints in
the router's extraction. Once started, the router's hold repair padded every
end within its margin: 1,345 buffers and 5,863 rerouted nets. With repair
kept to the ends that miss, it added 55 buffers and rerouted 234 nets, and
hold came to +9.7 ps. On the closing layout the stage reports::

  setup WNS, SS                    29.8       29.8
  hold WNS, FF                      5.7        5.7
  no change: every check passes

Drop at other phases of the chip's grid
---------------------------------------

The assumed M8 pairs were moved south by a share of their 21.6 um pitch
(``make grid-phases``). On the grid of the frozen outline the MCS SRAM at
the top of the core was the worst point at every phase:

=========  ================  ================
Phase      VDD               VSS
=========  ================  ================
0          1.46%             1.56%
0.25       2.36%             1.86%
0.5        2.77%             2.54%
0.75       3.07%             2.91%
=========  ================  ================

At 0.75 the nearest VDD strap of the chip lies 17.6 um south of that SRAM,
and of its 15.3 mV of drop (on the first remedy below) 12.9 mV fell along
the M7 strap above it, which cannot be wider than 0.544 um. Three remedies
were laid out and judged at 0.5 and 0.75:

============================================  ==============  ==============  ===============
M7 grid                                       0.5 VDD / VSS   0.75 VDD / VSS  setup / hold
============================================  ==============  ==============  ===============
a pair every 5.4 um east of x = 104 um        1.90 / 1.73%    2.19 / 2.06%    +30.1 / +8.6 ps
a pair every 5.4 um over the whole core       1.88 / 1.72%    2.15 / 2.03%    +22.5 / +2.7 ps
east pairs, and every 2.7 um over MCS SRAM    pass            1.69 / 1.54%    +29.8 / +5.7 ps
============================================  ==============  ==============  ===============

Setup and hold are the router's figures after the ECO stage. The third grid
was taken (a302f4d). The phase sweep of the closing layout is in
runs/release_1_0.rst. The sign-off configuration first kept the feed points
of the old straps, so the added straps had no feed in the phase-0 analysis;
the points are now written from the final DEF, and ``make check-sources``
fails when they no longer match its straps (1754d35).

Before and after
----------------

==============================  ===========================  ===========================
Figure                          signoff_freeze (fe1f7c1)     release_1_0 (1754d35)
==============================  ===========================  ===========================
die                             144.34 x 215.19 um, 1.491    144.342 x 216.540 um, 1.500
die area                        31,061 um²                   31,256 um²
utilization                     56.0%                        55.7%
setup WNS, SS (func)            +36.4 ps                     +37.0 ps
setup TNS                       0                            0
hold WNS, FF                    +8.5 ps                      +7.2 ps
drop, phase 0                   VDD 1.76%                    VDD 0.62%, VSS 0.68%
drop, worst phase               VDD 3.07% (0.75, 9787c50)    VDD 1.72%, VSS 1.71%
placed cells                    46,443                       46,676
hclk to clk bound               2,500 ps                     943 ps
==============================  ===========================  ===========================

The worst setup path at SS runs inside the inversion unit's first
multiplier, from ``u_inversion/u_mul0/operand_b_0[3]`` to
``u_inversion/u_mul0/partial_low[27]``, at +37.0 ps. The worst hold path at
FF runs from the input ``res_in_data[18]`` to the result chain's port flop
``u_chain/stage_data[18]``, at +7.2 ps, in both modes.

Faults
------

The release run planted twelve faults, each in a copy of the project and
its build, and each turned a passing command into a failing one:

=======================  ===========================================  ====================================================
Fault                    Bad input                                    Printed
=======================  ===========================================  ====================================================
scan_chain_cut           one SI in final.v skips a flop               ``chains: 7 passed, 1 failed``
macro_turned             MCS SRAM turned from MX to R0 in final.def   ``u_mcs_store/u_sram is MX in the plan and R0 here``
clock_trunk_weakened     clock buffers up to the first branch weak    ``FAIL func SS: insertion delay``
slvt_past_limit          every third logic cell swapped to SLVT       ``FAIL SLVT:``
port_delay_past_budget   ing_out_valid +600 ps in the SS view         ``FAIL ss setup ing_out_valid -> ing_in_valid``
east_pin_moved           ing_out_data[5] one M6 track up in the LEF   ``ing_out_data[5] is not the mirror of ing_in_data[5]``
liberty_arc_moved        ing_in_data[7] setup +25 ps in the TT view   ``FAIL TT ing_in_data[7]:``
m7_strap_missing         easternmost VDD strap out of final.def       ``the sources are not those of phase 0``
hreadyout_without_reset  hreadyout's reset taken out of the RTL       ``FAIL hreadyout: X or Z``
gate_inverted            first XOR2 of final.v made an XNOR2          ``the netlist differs from the RTL``
short_power_up_reset     row bench reset of 8 cycles instead of 24    ``at the east end after a 8-cycle reset``
handshake_data_moves     fabric reloads its request registers         ``request data changed in a register handshake``
=======================  ===========================================  ====================================================

Not checked
-----------

The faults of the layout checks can run only in a whole release run, since
the sign-off command refuses ``--only`` with ``--release``. The ECO stage was
seen to repair on a damaged copy of a routed layout (16 cells slowed and 12
hold buffers removed: setup from −171.9 to +10.5 ps, hold from −11.3 to
+11.7 ps), not on a layout of the release.
