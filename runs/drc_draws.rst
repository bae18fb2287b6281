Further DRC and mutant draws on release 1.0
===========================================

The sign-off of release 1.0 ran the DRC deck on 66 of the die's 330
windows and the bench on one draw of mutants. Seven more window draws and
one more mutant draw were run on the same layout, the release 1.0 build in
build/esm, whose final.gds has the SHA-256 checksum
e4a6b3222b7ab054dc0df61908d934dcefb1bb8de66e2fb2e297a191b1114312. The tree
was at commit 3b5883c. Every run had 4 cores and ran alone, with its output
in a folder of its own outside build/, so the build folder was not
changed::

  signoff run signoff/esm.toml --only drc -j 4 --out OUT/drc_default
  signoff run signoff/esm.toml --only drc --seed N -j 4 --out OUT/drc_N      (N = 1 to 7)
  signoff run signoff/esm.toml --only mutants --seed 7 -j 4 --out OUT/mutants_7

A run with ``--only`` always ends with ``SIGNOFF PARTIAL``, so each draw is
judged by the status of its check in report.json. Other commits landed
while the runs went on. The inputs that each report.json lists show that
every DRC run read the same final DEF, GDS and design.json, and that the
mutant run read every RTL and bench file as it is at 3b5883c.

Reading the windows
-------------------

report.json does not name the windows. Its ``checks.drc`` entry gives only
their number, in ``notes`` (``the deck ran on 66 of the die's 330 windows;
--seed draws others``), and the figures ``drc_violations`` and
``drc_stock_markers``. Each window is written as drc/windowK.gds (K = 0 to
65), with the deck's markers in drc/windowK.lyrdb and its command line in
drc/windowK.log.cmd. The markers that touch a window are collected, for all
windows, in drc/violations.txt, one line each with the rule and the box in
um.

The windows are the squares of a grid of 15 columns and 22 rows over the
die, 9.623 um wide and 9.843 um high, numbered from the south-west corner.
A cut holds every shape that touches its square grown by 0.6 um, so the
square of each windowK.gds was taken as the one that all its shapes touch.
In all 528 cuts that square was unique. It touched every shape but at most
32, which belong to the nearest tap cell that the cut adds, and the next
best square touched at most 84% of them.

The default draw was run again because build/signoff/esm may have been
overwritten since the release. Its 66 windows and its violations.txt are
identical to those of the whole run still held in build/signoff/esm, which
read the same final.gds.

Results
-------

No draw found a violation beyond the stock rules, and the check passed in
all eight. Minutes are wall-clock time for the whole run.

========  =======  ===========  =====  ==========  =============  =======  =======
Seed      Windows  New windows  Union  Violations  Stock markers  Verdict  Minutes
========  =======  ===========  =====  ==========  =============  =======  =======
default   66       66           66     none        46,844         pass     10.9
1         66       35           101    none        47,493         pass     10.7
2         66       25           126    none        48,310         pass     10.8
3         66       15           141    none        47,726         pass     11.6
4         66       15           156    none        46,696         pass     11.2
5         66       8            164    none        46,350         pass     12.5
6         66       10           174    none        47,199         pass     12.6
7         66       6            180    none        46,955         pass     12.2
========  =======  ===========  =====  ==========  =============  =======  =======

The stock markers by rule, from drc/violations.txt of each draw, with the
sums equal to ``drc_stock_markers``:

=============  =======  ======  ======  ======  ======  ======  ======  ======
Rule           default  1       2       3       4       5       6       7
=============  =======  ======  ======  ======  ======  ======  ======  ======
LIG.LISD.S.7   22       66      66      70      64      78      12      4
LIG.S.4-5      3,773    3,608   4,083   3,558   3,641   3,407   3,510   3,569
M1.S.2         3,883    3,729   4,217   3,681   3,817   3,517   3,621   3,703
M4.S.3         40       43      34      19      28      34      32      53
M4.S.4         20       23      18      11      18      20      16      23
M4.S.5         1,027    1,095   1,182   956     1,050   1,056   1,006   1,179
M5.S.5         182      178     216     170     148     190     158     170
V0.S.1         37       38      50      42      58      27      20      34
V1.S.4         0        2       2       0       2       2       0       0
V2.M3.AUX.2    8,081    8,269   8,389   8,226   7,584   7,831   8,126   8,187
V4.M5.AUX.2    16,970   17,601  17,209  17,798  17,474  17,214  17,293  16,964
V5.M6.AUX.2    6,033    6,089   6,250   5,852   5,668   5,730   5,729   5,958
V6.M7.AUX.2    6,776    6,752   6,594   7,343   7,144   7,244   7,676   7,111
=============  =======  ======  ======  ======  ======  ======  ======  ======

Cover of the die
----------------

The eight draws checked 180 distinct windows of the 330, which is 54.5% of
the die area, since all squares are the same size. The map gives the
number of draws that checked each square, with north at the top and a dot
for a square that no draw checked::

          0  1  2  3  4  5  6  7  8  9 10 11 12 13 14
     21  .  1  .  1  .  1  .  .  .  .  .  1  .  .  .
     20  .  .  .  1  .  .  .  .  .  .  .  4  2  .  .
     19  .  .  .  .  .  .  .  .  .  .  2  2  .  .  .
     18  1  .  .  2  1  .  .  .  .  .  .  3  .  .  .
     17  .  .  .  2  .  .  1  .  .  .  1  2  .  .  .
     16  .  1  3  1  .  .  .  1  .  .  3  3  2  .  .
     15  .  1  4  5  .  .  .  .  .  1  4  4  2  1  .
     14  .  .  3  .  1  1  1  1  2  1  4  5  4  2  .
     13  .  .  3  1  .  .  2  .  1  4  3  2  1  .  .
     12  .  .  1  2  5  2  4  3  4  5  6  3  5  .  .
     11  .  .  4  5  3  4  .  3  .  3  5  3  2  .  .
     10  .  1  3  5  3  3  2  .  4  7  5  2  .  .  .
      9  .  1  3  4  2  3  5  4  2  1  .  1  1  .  .
      8  .  .  5  6  2  3  4  1  5  4  .  2  1  .  .
      7  .  1  5  2  1  .  4  3  1  4  2  4  5  .  .
      6  .  .  5  4  5  .  2  1  3  3  3  5  4  .  .
      5  .  .  5  4  3  2  4  .  .  6  2  1  4  .  .
      4  .  .  .  5  4  5  4  3  1  3  2  4  5  2  .
      3  .  .  .  .  1  7  5  1  4  4  2  3  3  .  .
      2  1  .  .  .  .  6  4  4  3  3  5  5  2  1  .
      1  3  .  .  .  3  4  5  5  4  6  3  4  .  .  .
      0  .  .  .  .  .  2  2  2  2  1  4  3  1  .  1

The draw favours squares with more signal wiring, so each new draw added
fewer windows, from 35 to 6. The squares over the SRAMs, which are black
boxes with little wiring above them, are seldom drawn. Of the 111 squares
that lie at least half over an SRAM, 17 were checked, against 163 of the
other 219.

Mutant draw
-----------

Seed 7 drew another 30 mutants over all modules and 20 in control logic.
One mutant of the first group was proved equivalent and drawn again. The
run took 4.8 minutes and passed both bars.

==========  =========  ====================  ====================
Draw        Bar        Release (default)     Seed 7
==========  =========  ====================  ====================
all         85%        93.3% (28 of 30)      93.3% (28 of 30)
control     70%        85% (17 of 20)        80% (16 of 20)
==========  =========  ====================  ====================

The survivors as the report gives them::

  survivor 4 (all): rtl/esm_norm_store.sv:27: u_norm_store.read_pending stuck at 1
  survivor 9 (all): rtl/esm_fp_mul.sv:72: u_inversion.u_mul1.mantissa_product[5] stuck at 0
    in '|mantissa_product[21:0]', in the logic of u_inversion.u_mul1.sticky
    (Yosys's $reduce_or, pin A, bit 5 of 22)
  survivor 96 (control): rtl/esm_cfg_regs.sv:254: u_eesm.u_divide_i.rst stuck at 0 as the
    condition of 'if (rst) begin', in the logic of u_regs.mcs_capture
  survivor 107 (control): rtl/esm_ahb_slave.sv:143: 'state == LAUNCH && !ack_sync &&
    !core_reset_sync' stuck at 1 as the condition of 'if (state == LAUNCH && !ack_sync &&
    !core_reset_sync) begin', in the logic of u_ahb.req_address
  survivor 108 (control): rtl/esm_eesm.sv:409: u_eesm.divide_done inverted as the condition
    of 'if (divide_done) begin', in the logic of u_eesm.res_mcs_j
  survivor 109 (control): rtl/esm_ingest.sv:150: u_ingest.capture stuck at 1 in
    'capture | rst', in the logic of u_ingest.u_capture_gate.enable

The control group holds its bar by two mutants. No test was added for
these survivors in this run. Release 1.2 later added a near-tie operand
pair to case ``steps`` that the ``edges`` run reads, and the same draw then
killed survivor 9, at 29 of 30 (tb/README.rst).

Not run
-------

150 windows were checked by no draw, 94 of them at least half over an
SRAM. The window draws were stopped after seed 7, at 92 minutes of DRC.
Only one mutant seed was run besides the release draw. No other check was
run on the layout, and none of these runs used ``--release``.
