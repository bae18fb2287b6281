Sign-off at the frozen outline
==============================

The outline was frozen at a core width of 142.2 um (433567a), from the
area of the first full pass. ``make signoff RECORD=1`` then rebuilt the
block from synthesis to GDS at that outline and ran the whole sign-off and
the project's own checks. Two runs were made.

.. image:: signoff_freeze.png

The picture is made by ``make picture PICTURE_DEF=build/esm/final.def``.

First run (433567a, the scan and supply fixes not yet in)
---------------------------------------------------------

::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[1]
  fail drop/VDD: 2.0556 % (at most 2), 14.4 mV at u_mcs_store/u_sram/u_macro (117.205, 210.792)
  SIGNOFF FAIL esm (not signed off): 26 passed; failed: ir, electrical

Timing repair had removed the buffer beside ``scan_in[1]`` as needless. The
scan port buffers and the scan output gates are now do-not-touch
(5378d6c). The frozen core is 1.89 um taller than the first one, so the
SRAMs against the north edge stand 1.89 um higher, while the assumed M8
pairs had stayed at their old rows: the VDD source of the top row then lay
at the lower edge of the MCS SRAM. The rule for the pairs (a pair every
21.6 um, the northmost over the top row of SRAMs) was applied again to the
frozen outline (fe1f7c1). The integration notes say that the chip's grid
must keep a VDD strap across the MCS SRAM.

Second run (fe1f7c1, with the views of d8527c5 to c0ad641)
----------------------------------------------------------

::

  SIGNOFF PASS esm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The Liberty comparison of the first run at this outline failed at SS (186
ports, up to 26 ps), before the views were written without the block's
derates, with gate inputs timed one by one, and on the sign-off parasitics.
With those fixes it passed within 1.3 ps at every corner.

================================  =============================
Figure                            Value
================================  =============================
core                              142.18 x 213.03 um
die                               144.34 x 215.19 um, 31,061 um²
utilization (sign-off)            56.0%
placed cells                      46,443
cell area                         7,658 um²
setup slack, SS, func             +36.4 ps
hold slack, FF, func and shift    +8.5 ps
clock insertion, SS / FF          272.7 ps / 168.2 ps
clock skew, SS / FF               16.0 ps / 17.5 ps
port registers from mean arrival  5.5 ps
power (TT, workload)              67.8 mW
static drop, VDD                  1.76%
global route                      0 overflow, 19.0% of tracks
router markers, DRC               0, 0 beyond stock
SLVT cells                        0
views against layout              1.3 ps worst, SS, TT and FF
================================  =============================

The worst setup path runs in the EESM exp unit, from
``u_eesm/u_exp_j/exp_fraction_4[12]`` at +36.4 ps. The worst hold path at FF
is a scan path from the record queue into the ingest pass-through, at
+8.5 ps. The stream paths between two abutted copies keep 416.5 ps of setup
slack at SS and 114.5 ps of hold slack at FF on the delivered views. All
eight scan chains shift correctly on the final netlist, the final netlist is
equivalent to the RTL with ``scan_en`` low, and the four-state reset
simulation leaves no control output unknown.

Not checked
-----------

The SRAMs have typical-only timing views, so every path through them, their
power and the drop figures are estimates. No metal density fill was
inserted, which the sign-off command does not require. The drop rests on the
assumed M8 grid of the integration notes.
