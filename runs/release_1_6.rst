Release 1.6
===========

Release 1.6 mends the function at a ``SECTOR`` write and lays the three
hand-off layouts out again with the mended function. The sign-off inputs
are those of commit 91d23ed (the patch, the flow and the configurations);
the later commits of the release change documents, records and a script
that counts DRC windows only.

The mend
--------

The register block loaded ``SECTOR`` at the end of the write's clearing
cycle k, but the loader acted on a strobe registered into k + 1. A frame
whose last flag was set at the end of k therefore completed the set in
k + 1, and the AUTO pass that started then carried the new sector in its
records. A beat judged in k + 1 was ignored while the loader moved to its
hold state, so the next user became the reference and its load was lost.
eco/sector_write/sector_write.patch makes the loader, the gap timer and the
``LOADED`` flags act on the strobe of the clearing cycle (doc/eco.rst).

The testbench's two new sequences were run on the copy with the counter-clear
and SATURATED patches alone (the function of release 1.2) and on the copy
with all three, in the simulator at 943 and 833 ps and in sign-off's
Verilator build:

==========================  ===============================  ============
Sequence                    Function of release 1.2          Mended
==========================  ===============================  ============
auto_frames, SECTOR sweep   FAIL at the clearing cycle of    pass, 21
                            the frame's completion (3        positions
                            errors)
framing, beat around the    FAIL with the beat in cycle k,   pass, 21
write                       in each of the three settings    trials
                            (6 errors)
==========================  ===============================  ============

The first errors at 943 ps, in the simulator::

  ERROR SECTOR = 7 cleared in cycle 20578, frame complete at the end of cycle 20578:
    local record 7803f81ff800ec00 (kind 01 sector 7 users 0,1 met 1,0 mcs 31,0 sinr 1023,0
    eff 59 rank 0 low 0) carries the new sector, expected no record
  ERROR first SECTOR write after a core reset in cycle 6699, beat of user 12 in cycle 6699:
    DROPPED grew by 49, expected 1
  ERROR first SECTOR write after a core reset in cycle 6699, beat of user 12 in cycle 6699:
    LOADED = 00000000, expected 00400000 (user 22 captured after the user change)

and in sign-off's bench on that copy ``SIGNOFF FAIL tb ... failed: bench``
with the same first errors. Every other run passed on both copies. On the
mended copy all twelve runs pass at both periods, with and without the
handshake check of the RTL. Bench, coverage and mutants in every sign-off
run below: 16 of 16 bench items, 100% of lines and branches, 93.3% of all
mutants and 85% of the control ones (28 of 30 and 17 of 20).

The layouts
-----------

Each hand-off layout was built from its own synthesis of the mended
function, through the release's flow with the timing repair and the spare
set before the final stage. The router's own extraction after the repair:

====================  =============  ==========  ==========  ======  =====================
Configuration         synthesized    setup SS    hold FF     spares  final DEF
                      cells          before/     before/     groups
                                     after       after
====================  =============  ==========  ==========  ======  =====================
esm_status_saturated  41,509         29.7/29.7   -0.4/9.4    37      757b6b59dbbab6ea
esm_1200              44,329         38.3/38.3   9.0/9.0     38      6c6383321820b8a0
esm_wide              41,509         30.2/30.2   8.3/8.3     37      d7737953a9dea932
====================  =============  ==========  ==========  ======  =====================

The repair of the 1.06 GHz layout fixed one hold end (29 buffers added, 13
resized, 153 nets routed again); the other two needed none.

Sign-off
--------

Each layout was first signed off as a record run (``signoff-layout
RECORD=1`` and ``grid-phases`` in its folder, which renewed its rows of
runs/signoff.csv), then once more under the release bars (``signoff-layout
RELEASE=1``), which also plants the faults and compares the figures with the
record. Both runs of each gave ``SIGNOFF PASS`` (the record runs with 28
checks, faults and record not applicable), and every own check passed in
both. The release-bar runs::

  SIGNOFF PASS esm_status_saturated: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS esm_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS esm_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels

====================  =======  ======  ======  ==============  ===========
Configuration         goals    faults  record  release-bar     hold at FF
                                               run (minutes)
====================  =======  ======  ======  ==============  ===========
esm_status_saturated  2 of 2   2 of 2  18/18   62              +6.5 ps
esm_1200              2 of 2   4 of 4  18/18   57              +9.0 ps
esm_wide              5 of 5   5 of 5  19/19   50              +9.2 ps
====================  =======  ======  ======  ==============  ===========

The minutes are those of ``signoff-layout RELEASE=1`` with its views and
own checks, on a machine loaded with the other runs. The worst hold end of
the 1.06 GHz layout is the stream input ``res_in_data[21]``.

The 1.06 GHz layout has two new faults, since its own checks now include the
spare distance and the pin places against release 1.2: both were caught
(``FAIL pin places: ing_out_data[5] is at``, ``FAIL spares: largest
distance``).

Drop
----

Each layout was swept over the whole pitch of the assumed M8 grid (``make
grid-sweep``, 16 phases, beside the sign-off runs), and judged at its list
of phases after its record run:

====================  ================  ================  =========================
Layout                Worst VDD         Worst VSS         Sweep
====================  ================  ================  =========================
esm_status_saturated  1.718% at 0.79    1.703% at 0.92    drop_sweep_saturated.txt
esm_1200              1.148% at 0.1667  1.147% at 0.4167  drop_sweep_1200.txt
esm_wide              0.996% at 0.0833  1.054% at 0.25    drop_sweep_wide.txt
====================  ================  ================  =========================

The phases judged after the record runs hold each sweep's worst phase. On the
derivative, phase 0.19 of make's list read 1.0567% on VSS, 0.003 points
above the sweep's worst (1.0539% at 0.25), so the sweep's steps of a twelfth
miss the top of that curve by that much. Every phase of every layout is
within 2%, always at the MCS store.

DRC
---

Each layout is new, so the windows of earlier draws say nothing about it.
Besides the default draw of the sign-off runs, two draws with the seeds
that had added the most windows before (24 and 18) ran on each final layout
at 2 cores each::

  signoff run signoff/NAME.toml --only drc --seed N -j 2 --out OUT

Every draw passed with no marker beyond the rules that stock blocks break
(45,574 to 48,519 such markers a draw):

====================  ===============  ==================  ==============
Layout                Windows checked  Unchecked, of them  Table
                      of 330           over an SRAM
====================  ===============  ==================  ==============
esm_status_saturated  135              195, 105            drc_windows_saturated_1_6.txt
esm_1200              134              196, 105            drc_windows_1200_1_6.txt
esm_wide              129              201, 120            drc_windows_wide_1_6.txt
====================  ===============  ==================  ==============

The tables are written by ``scripts/drc_windows.py --table`` from the
windows of each draw, and scripts/sram_windows.py counts the unchecked
windows that lie at least half over an SRAM or its 2 um halo. A draw took
31 to 41 minutes on the loaded machine.

CI
--

``env HOME= CI=true bash .ci/run`` on a clean clone of 1729609 (the flow
and checks of the release; the later commits change documents, records and
a script that CI does not run) passed its 27 steps in 41.3 minutes, beside
the sign-off runs, drop sweeps and DRC draws::

  ci: 27 passed, 0 failed

On a clean clone of be3ff56, with nothing else running, the same 27 steps
passed in 26.1 minutes (02:49 to 03:15), above the 20 minutes aimed at: the
four early sign-offs take about 3 minutes each. The four steps of the
counter-clear copy left CI with the layouts that they served, and the
1.06 GHz layout's placement, early sign-off and floorplan check joined it.

Not run
-------

* No clean clone ran ``make signoff RELEASE=1``. The three hand-off layouts
  were signed off under the release bars one at a time in the working build,
  beside the drop sweeps, DRC draws and a CI run. Release 1.0's layout, whose
  files are unchanged, was rebuilt on this machine to its recorded DEF
  (d85f98659f71b0d4) but not signed off again.
* The case that the SECTOR sweep uses (users2) gives the same records
  whatever the last beat holds, so the comparison of the old frame's records
  cannot show which data a pass used.
* Like the counter-clear checks, the new sequences assume the exact clearing
  cycle of the RTL, which a netlist without delays keeps. In silicon it can
  come one cycle later.
