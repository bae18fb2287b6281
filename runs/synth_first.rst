First synthesis and the lane count
==================================

The complete RTL (last RTL change 4bf5176) was synthesized with
``make synth`` at commit 8dc189d, and once more with ``LANES`` set to 2 in a
scratch copy of the same tree, to choose the lane count. Both runs map to LVT
and RVT cells at SS with the flow's constraints, and keep every register by
name.

==========================  ==========  ==========
Figure                      LANES = 4   LANES = 2
==========================  ==========  ==========
cells                       40,906      37,374
registers                   9,787       9,460
area (cells and SRAMs)      15,421 um²  14,949 um²
pass cycles at 32 users     31,860      about 63,600
==========================  ==========  ==========

The plan estimates 52,000 cells, including scan, the clock tree and hold
buffers. Four lanes come nearer: 40,906 cells at synthesis and 44,048 after
placement with scan flops and repair (runs/place_first.rst), while two lanes
would leave about 3,500 fewer cells and double the pass. ``LANES`` stays at 4.

The figure of 31,860 pass cycles is the bench's ``FIGURE pass_cycles`` of the
workload run (``signoff run --only bench`` at commit 8dc189d), which gives
31,860 x 4 / 126,976 = 1.004 against the bound of 1.02. The two-lane figure
is the specification's formula, not a run.

The count stays some 8,000 cells below the estimate. The estimate's unit
budgets were not met from below by padding: the Gram lanes (about 9,400 cells
against 14,000) and the ranker (3,470 against 6,000) simply came out smaller.
