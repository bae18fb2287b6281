DRC draws on the grade of release 1.5
=====================================

The grade's layout is new in release 1.5, so the draws of releases 1.3 and
1.4 (220 windows) say nothing about it. Its record run (grade_1_5_record)
drew the default 66 windows, and three further draws ran on the same final
DEF (6df175be80e1e4f7), with the seeds that had added the most windows on
release 1.3's grade, all three at once beside the grade's drop sweep and a
CI run, 2 cores each::

  signoff run signoff/esm_1200.toml --only drc --seed N -j 2 --out OUT/grade_drc_N

Every draw passed, with no marker beyond the rules that stock blocks break:

=======  ==========  =============  =======  ===========
Seed     Violations  Stock markers  Minutes  New windows
=======  ==========  =============  =======  ===========
default  none        45,600         9.2      66
24       none        46,597         21.0     42
18       none        46,439         21.7     24
16       none        46,818         21.6     16
=======  ==========  =============  =======  ===========

The four draws checked 148 of the 330 windows. Of the 182 unchecked, 103
lie at least half over an SRAM or its 2 um halo, and most of the rest along
the west, north and east edges. runs/drc_windows_1200_1_5.txt lists every
window with the draws that checked it, written by ``scripts/drc_windows.py
--table`` from the windows of each draw (``--list``). No further draws were
run, to keep the disk free for the release run.
