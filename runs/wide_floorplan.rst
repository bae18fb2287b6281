Floorplan of the derivative esm_wide
====================================

The derivative's floorplan was tried in three arrangements of the SRAM row,
each routed through the whole flow (``make wide-final THREADS=8``, about
1.5 minutes) from the derivative's own synthesis of the patched RTL at
943 ps. These are trial routes made before the plan (doc/plan.rst,
"Derivative esm_wide") was written. The first two ran on the working tree
of 0f626f1 with the scripts of 97cc631 and f2edfed in their earlier forms,
and the third on the scripts as committed in f2edfed, whose final DEF it
gave (ef8258ae). Timing here is the router's own at SS, with its
extraction, and the drop is sign-off's ``--only ir`` on the routed layout.

Trial 1: stores beside the pairs
--------------------------------

The three facing pairs stood from the west edge, the column of the norm and
MCS stores right after them (x = 152.4 um, turned R180, pins east), and the
open logic ran from the column to the east edge. Global route ended with an
overflow of 40 tracks, 35 of them on M6::

  M6   487060   165581   34.00%   1 / 0 / 35
  Total 3390650 687658   20.28%   2 / 0 / 40

All 40 gcell edges lay along the norm store's pin edge (x 166.4 to 168.7 um,
y 106 to 144 um) and B1.2's. The detailed route still ended with no
violation, setup was +27.8 ps and the worst drop 1.07% (VSS at phase 0.25,
at the MCS store).

Trial 2: stores against the east edge
-------------------------------------

The column moved to the east edge, turned MX with its pins west, on the
reading that the norm store's nets to the west had crossed it. The overflow
grew to 118 tracks (109 on M6), now over the east half of B1.2 (x 145 to
150 um, y 125 to 144 um). The nets of those edges were read data registers
of the vector store (``u_vector_store/bank1_data[128]``,
``bank0_data[158]``, ``bank0_data[270]`` and others): the placer put the
registers of the upper read bits in the open logic behind B1.2's back, whose
nets cross the SRAM on M6, the only horizontal layer free over it. Trial 1
had the same cause, with the norm store in the way.

A region of the whole band below the row for all 768 read registers failed
at global placement: the router closes a region to every other cell, so the
rest of the logic had 4,396 um² of rows for 6,867 um² of cells.

Trial 3: read registers below their channels
--------------------------------------------

The read registers of beat k of both banks were held to a region 24 by
8.1 um in the band below channel k (48% full). Global route then ended with
no overflow, and M6 demand fell by a quarter:

=============================  =========  =========  =========
Figure                         Trial 1    Trial 2    Trial 3
=============================  =========  =========  =========
Overflow, tracks (M6)          40 (35)    118 (109)  0 (0)
M6 demand                      165,581    155,969    116,031
Total demand                   687,658    685,770    639,096
Setup at placement, ps         +51.0      +52.1      +47.1
Setup after route, ps          +27.8                 +24.4
Route violations               0                     0
Worst drop (phase)             1.07% (0.25)          1.06% (0.19)
=============================  =========  =========  =========

Trial 3 needed no SLVT cell (0 of 43,556 after placement), the ECO stage
found nothing to repair, the spare groups came within 16.83 um of every
logic cell, utilization read 55.7% with filler, and the floorplan check
passed. Its drop at every phase is the plan's table. It was kept as the
plan.

Not checked on these trials: sign-off timing, DRC, LVS and the other checks
of a whole sign-off run.
