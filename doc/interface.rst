Interface specification
=======================

The ESM block takes the channel vectors of 32 candidate users of one
carrier-sector from a 128-bit ingest stream, computes the post-MMSE SINR of
every user pair in every subband, compresses the 16 subbands of each user into
an effective SINR with EESM, and sends one record for every pair and then the
16 best pairs, sorted, on a 64-bit result chain. Eight blocks stand in a row.
Both streams enter on the west edge and leave on the east edge, so every block
forwards the traffic of the others.

This document fixes everything that can be seen at the ports: the port list,
the stream and record formats, the register map, the arithmetic down to the
bit, the resets and the outcome wherever two requests meet on one address or
resource. A bit-exact reference model of the arithmetic stands in model/.

Clocks and ports
----------------

The core clock ``clk`` runs at 1.06 GHz (943 ps). The fabric clock ``hclk``
runs at 400 MHz (2.5 ns) and has no phase relation to ``clk``. All stream
ports are sampled and launched on the rising edge of ``clk``, all AHB-Lite
ports on the rising edge of ``hclk``.

=================  =====  =========  =======  ==============================================
Port               Width  Direction  Clock    Function
=================  =====  =========  =======  ==============================================
``clk``            1      in                  core clock
``rst_n``          1      in         clk      core reset, active low
``hclk``           1      in                  fabric clock
``hresetn``        1      in         hclk     fabric reset, active low, released on an hclk edge
``ing_in_valid``   1      in         clk      ingest beat valid, west
``ing_in_tag``     8      in         clk      ingest tag, west
``ing_in_data``    128    in         clk      ingest data, west
``ing_out_valid``  1      out        clk      ingest beat valid, east
``ing_out_tag``    8      out        clk      ingest tag, east
``ing_out_data``   128    out        clk      ingest data, east
``res_in_valid``   1      in         clk      result record valid, west
``res_in_data``    64     in         clk      result record, west
``res_out_valid``  1      out        clk      result record valid, east
``res_out_data``   64     out        clk      result record, east
``hsel``           1      in         hclk     AHB-Lite slave select
``haddr``          12     in         hclk     byte address
``htrans``         2      in         hclk     transfer type
``hwrite``         1      in         hclk     write
``hsize``          3      in         hclk     transfer size
``hwdata``         32     in         hclk     write data
``hready``         1      in         hclk     bus ready
``hrdata``         32     out        hclk     read data
``hreadyout``      1      out        hclk     transfer done
``hresp``          1      out        hclk     ERROR response
``scan_en``        1      in         test     scan shift enable
``test_mode``      1      in         test     test mode
``scan_in``        8      in         test     scan chain inputs
``scan_out``       8      out        test     scan chain outputs
=================  =====  =========  =======  ==============================================

``scan_en``, ``test_mode`` and ``scan_in`` are held low in functional use.
The scan chains are stitched in the layout, so in the RTL ``scan_out`` is
driven low and ``scan_in`` is unread. ``test_mode`` bypasses the core reset
synchronizer and forces every clock gate on.

Ingest stream
-------------

A beat is transferred in every ``clk`` cycle in which ``ing_in_valid`` is
high. There is no back-pressure. The tag holds the sector in bits 7:5 and the
user in bits 4:0.

Pass-through
~~~~~~~~~~~~

Every beat, whatever its tag, leaves on the east edge exactly two cycles after
it enters: ``ing_out_valid``, ``ing_out_tag`` and ``ing_out_data`` in cycle
t + 2 equal ``ing_in_valid``, ``ing_in_tag`` and ``ing_in_data`` in cycle t.
This holds in every cycle, also when valid is low, and also while the core is
in reset. The two stages have no reset.

Load format
~~~~~~~~~~~

A user's load is 48 beats of one tag, in the order subband 0 to 15, three
beats for each subband. The three beats of a subband form a 384-bit vector
``v = {beat2, beat1, beat0}``. Beam b (0 to 15) occupies ``v[24b+23:24b]``,
with the in-phase sample I in ``v[24b+11:24b]`` and the quadrature sample Q
in ``v[24b+23:24b+12]``, both 12-bit two's complement. Samples 5 and 10
straddle two beats.

Beats of other tags may be interleaved with a load. Consecutive beats of one
load must arrive fewer than 64 ``clk`` cycles apart. Two loads of the same
user in a row must be at least 64 cycles apart (the idle gap), counted from
the last beat of the first load to the first beat of the second.

Capture
~~~~~~~

A beat is an own-sector beat when its sector equals ``SECTOR``. The loader
counts the own-sector beats of a load from 0 to 47 and writes each beat to
the vector store. A load boundary is recognized in three ways: after the
48th beat, when the user field changes, and when 64 cycles pass without an
own-sector beat. A captured load that ends at a boundary before its 48th
beat is a framing error. It increments ``FRAMING`` and leaves that user
unloaded. A load that is being dropped (below) is not counted when it ends
early, and neither is a load cut by a ``SECTOR`` write, which is discarded.

The first beat of a captured load clears the user's bit in ``LOADED``. The
48th beat sets it, once the beat's vector write and the subband's norm write
have completed. A user's flag is therefore only set by a complete, aligned
load of 48 beats.

Own-sector beats are not captured, and are counted in ``DROPPED``, in these
cases:

* while the pass flag is set, from the cycle in which the pass starts (the
  load then stays uncaptured to its end, even if the pass ends in the middle
  of it);
* before ``SECTOR`` has been written after a core reset;
* after a ``SECTOR`` write, until the loader sees the next load boundary
  (a user change, or the idle gap counted from the write), so that a load cut
  by the write is never taken as a new one. A source therefore leaves 64
  cycles between a ``SECTOR`` write and the first load that must be
  captured.

The set is complete when ``LOADED`` holds every user below ``USERS`` and no
vector or norm write is pending. At the end of every pass all ``LOADED``
flags are cleared, so each pass runs on a fresh frame of all its users. A
``SECTOR`` write also clears all ``LOADED`` flags.

Result chain
------------

A record is transferred in every ``clk`` cycle in which ``res_out_valid`` is
high. There is no back-pressure. Upstream records always pass first:
``res_out_valid`` and ``res_out_data`` in cycle t + 2 equal ``res_in_valid``
and ``res_in_data`` in cycle t whenever ``res_in_valid`` was high in cycle t.
In a cycle t + 2 for which ``res_in_valid`` was low in cycle t, the block
sends its oldest queued local record if it has one, and otherwise drives
``res_out_valid`` low. When no local record is sent, ``res_out_data`` equals
``res_in_data`` of cycle t. While the core is in reset the block queues no
record, so only upstream records pass.

Records
~~~~~~~

Every pair makes one pair record. A ranked record repeats the fields of its
pair record, with kind ``10`` and its rank filled in. After the last pair
record of a pass, the block sends the ranked records: min(16, P) records for
the P pairs of the pass with the highest summed efficiency, in descending
order, with ties going to the pair that came first. All records of a pass leave in that order, with
upstream records interleaved.

=======  ==========  ============================================================
Bits     Field       Content
=======  ==========  ============================================================
63:62    kind        ``01`` pair record, ``10`` ranked record
61:59    sector      ``SECTOR``
58:54    user_i      first user of the pair
53:49    user_j      second user of the pair (user_i < user_j)
48       met_i       1 when an MCS index of user_i met its threshold
47:43    mcs_i       the selected MCS index of user_i, 0 when met_i is 0
42       met_j       as met_i, for user_j
41:37    mcs_j       as mcs_i, for user_j
36:27    sinr_i      effective SINR code of user_i, 0 when met_i is 0
26:17    sinr_j      effective SINR code of user_j, 0 when met_j is 0
16:10    efficiency  summed spectral efficiency, unsigned, 3 fraction bits
9:5      rank        0 to 15 in a ranked record, 0 in a pair record
4:0      reserved    0
=======  ==========  ============================================================

The "no MCS" code is ``met = 0`` with ``mcs = 0`` and ``sinr = 0``. Such a
user adds zero to the summed efficiency.

Pairs are visited in the order (0, 1), (0, 2), ... (0, U-1), (1, 2), ...
(U-2, U-1) for ``USERS`` = U, which gives P = U(U-1)/2 pairs. The position
of a pair in this order is its pair index, used to break ties in the ranking.

Arithmetic
----------

Norms
~~~~~

For every user u and subband k the norm is the exact integer
``N = sum over b of (I_b^2 + Q_b^2)``, at most 2^27, kept as a 32-bit
unsigned number.

Cross term
~~~~~~~~~~

For a pair (i, j) and subband k the cross term is
``C = sum over b of conj(h_i,b) * h_j,b``, with ``h = I + jQ``, so
``Re C = sum (I_i I_j + Q_i Q_j)`` and ``Im C = sum (I_i Q_j - Q_i I_j)``.
Both are exact 32-bit two's complement integers.

Post-MMSE SINR
~~~~~~~~~~~~~~

Let s be ``NOISE[k]``, an unsigned 32-bit integer. The unit forms
``a = N_i + s`` and ``d = N_j + s`` exactly (33 bits), and converts a, d, s,
Re C and Im C to IEEE 754 binary32 with round to nearest, ties to even. Every
operation below is one binary32 operation with round to nearest, ties to
even, in exactly this order. The names are those of the model.

======  =========================  ================================
Step    Operation                  Meaning
======  =========================  ================================
1       ``p  = a * d``
2       ``cr = Re C * Re C``
3       ``ci = Im C * Im C``
4       ``c2 = cr + ci``           squared magnitude of C
5       ``det = p - c2``           determinant of the Gram matrix
6       ``t  = s * p``
7       ``r  = 1 / t``             the one reciprocal, correctly rounded
8       ``ui = det * a``
9       ``vi = ui * r``
10      ``gi = vi - 1``            SINR of user i
11      ``uj = det * d``
12      ``vj = uj * r``
13      ``gj = vj - 1``            SINR of user j
======  =========================  ================================

The results are then fixed by these rules, in this order:

1. If s is 0, both SINRs are +infinity (``0x7f800000``).
2. Otherwise, if det is at or below zero, both SINRs are +0.
3. Otherwise each SINR below zero is replaced by +0.

Within these value ranges no operand or result of steps 1 to 13 is subnormal,
infinite or NaN when s is not 0, so plain IEEE arithmetic and the hardware
agree bit for bit.

EESM tables
~~~~~~~~~~~

The MCS store holds two tables of 32 entries. The entry of MCS index m in
table t lies at index ``{t, m}`` (0 to 63). An entry is 28 bits:

=======  ========  ==========================================================
Bits     Field     Content
=======  ========  ==========================================================
10:0     binv      1/beta, unsigned, 10 fraction bits (0 to 1.999)
21:11    thr       threshold of the effective SINR, linear, unsigned,
                   3 fraction bits (0 to 255.875)
27:22    eff       spectral efficiency in bit/s/Hz, unsigned, 3 fraction
                   bits (0 to 7.875)
=======  ========  ==========================================================

Compression
~~~~~~~~~~~

Each user of a pair is evaluated at the MCS indices m = base to base + 3,
where base is ``BASE[user]``, in table ``TSEL[user]``. Indices above 31 are
skipped. All quantities below are unsigned integers, and ``>>`` truncates.

For each subband k and index m, with binv, thr and eff the fields of the
entry:

1. The SINR g (binary32) is turned into ``gq = floor(g * 256)``, saturated
   at 2^20 - 1. +infinity saturates.
2. ``xq = min(1023, (gq * binv) >> 12)``, the argument g/beta with 6
   fraction bits, clamped at 15.984.
3. ``xi = xq >> 6`` and ``xf = xq & 63``.
4. ``E = (EI[xi] * EF[xf] + 2^23) >> 24``, where
   ``EI[n] = round(2^24 * exp(-n))`` for n = 0 to 15 and
   ``EF[n] = round(2^24 * exp(-n/64))`` for n = 0 to 63. E lies between 2
   and 2^24, so every term is nonzero.

The sum over the 16 subbands is ``S = E_0 + ... + E_15`` (32 to 2^28). Then:

5. q is the position of the leading one of S (5 to 28), and
   ``f = ((S << 6) >> q) - 64`` (0 to 63).
6. ``yq = max(0, (28 - q) * 177 - LN[f])`` with
   ``LN[n] = round(256 * ln(1 + n/64))`` for n = 0 to 63. yq approximates
   -ln(S / 2^28) with 8 fraction bits (within about 10 units), and the
   effective SINR is yq/256 times beta.
7. The index meets its threshold when ``32 * yq >= thr * binv``.
8. Its SINR code is ``min(1023, floor(16 * yq / binv))``, the effective SINR
   with 2 fraction bits, saturating at 255.75. It is 0 when binv is 0.

The user's selected index is the highest evaluated index that meets its
threshold. The record carries that index, its code and ``met = 1``, and the
summed efficiency adds its eff. With no index met the user gets the "no MCS"
code.

``round`` rounds half away from zero. The table values stand in the model.
The clamp of step 2 keeps S at 32 or more, so yq is at most 4071 and the
effective SINR saturates at about 15.9 times beta. A table must hold
``thr * binv <= 130272`` in every entry, so that a saturated user meets every
threshold. An entry with binv 0 is always met, with code 0.

Register map
------------

Registers are accessed over AHB-Lite at word addresses. Every register lives
in the core domain, so every accepted access crosses to ``clk`` and back, and
``hreadyout`` stays low until it returns.

==========  ========  ===  =======  ==================================================
Offset      Name      R/W  Reset    Content
==========  ========  ===  =======  ==================================================
0x000       CTRL      RW   0        bit 0 AUTO, bit 1 START
0x004       STATUS    R    0        bit 0 PASS, bit 1 COMPLETE, bit 2 SECTOR_SET
0x008       SECTOR    RW   0        bits 2:0 own sector
0x00c       USERS     RW   32       bits 5:0 candidate users, 2 to 32
0x010       LOADED    R    0        bit u set when user u is loaded
0x014       FRAMING   R    0        bits 15:0 framing errors, saturating
0x018       DROPPED   R    0        bits 15:0 dropped own-sector beats, saturating
0x01c       TSEL      RW   0        bit u selects the MCS table of user u
0x040-07c   NOISE     RW   0        NOISE[k] at 0x040 + 4k, 32 bits
0x080-0fc   BASE      RW   0        BASE[u] at 0x080 + 4u, bits 4:0
0x100-1fc   MCS       RW   none     MCS entry {t, m} at 0x100 + 4{t, m}, bits 27:0
==========  ========  ===  =======  ==================================================

Unused bits read as 0. The MCS table is held in an SRAM, so it has no reset
value and keeps its contents through both resets.

Writing CTRL with bit 1 set arms a pass. START reads back as 1 while it is
armed, and clears when the pass starts. Writing bit 1 as 0 does not disarm
it. A pass starts in the first cycle in
which PASS is 0, COMPLETE is 1 and START or AUTO is 1. PASS is set from the
start of the pass until the last ranked record of the pass is queued. At that
point ``LOADED`` is cleared. COMPLETE is as described under Capture.
SECTOR_SET is 1 once ``SECTOR`` has been written after a core reset.

AHB-Lite transfers
~~~~~~~~~~~~~~~~~~

The slave follows AHB-Lite. A transfer is taken in a cycle with ``hsel``,
``hready`` and ``htrans[1]`` high. IDLE and BUSY transfers get a zero-wait
OKAY. ``hburst``, ``hprot`` and ``hmastlock`` are not ports because every
transfer is treated alike.

A transfer ends with a two-cycle ERROR response and changes nothing when it
is any of these:

* not a word access (``hsize`` other than 2, or ``haddr[1:0]`` not 0);
* to an address that the map does not name;
* a write to STATUS, LOADED, FRAMING or DROPPED;
* any access while the core is in reset;
* any write while PASS is 1, and any read of the MCS table while PASS is 1,
  since the EESM unit then owns the MCS store;
* a write that sets a bit that the register does not have, a ``USERS`` value
  outside 2 to 32, or an MCS entry with bits 31:28 set.

``hrdata`` carries the read data in the cycle in which ``hreadyout`` is high
and a read ends with OKAY, and is 0 in every other cycle, writes included. ``hresp`` is 1 only
during an ERROR response. After ``hresetn``, ``hreadyout`` is 1 and
``hresp`` 0.

The wait from the address phase to the end of an accepted transfer is not
fixed, because it crosses between unrelated clocks. It is at most 16 ``hclk``
cycles while the core runs.

Resets
------

``hresetn`` is applied and released on an ``hclk`` edge. The fabric side
resets synchronously from it, with no release synchronizer, so the slave
takes a transfer in the first cycle after ``hresetn`` rises.

``rst_n`` may change at any time. It is sampled on ``clk`` by a two-flop
synchronizer built from plain flip-flops, so the core enters and leaves reset
on ``clk`` edges two cycles after ``rst_n`` falls and rises. In
``test_mode`` the synchronizer is bypassed. Every other core flop resets
synchronously, and every clock gate is forced on while its domain is in
reset.

Minimum lengths
~~~~~~~~~~~~~~~

==========================  ==========================  =====================
Reset                       clk                         hclk
==========================  ==========================  =====================
``rst_n`` alone             11 cycles                   4 edges (10.4 ns)
``hresetn`` alone           6 cycles                    2 cycles (5 ns)
power-up, whole row         24 cycles of ``rst_n``,     2 cycles of
                            with the row's west         ``hresetn`` within
                            ``ing_in_valid`` and        them
                            ``res_in_valid`` low
==========================  ==========================  =====================

The ``rst_n`` minimum lets the fabric side see the core reset through its
two-flop synchronizer. The power-up minimum flushes the 16 pass-through stages
of a row of eight blocks, which have no reset and start at random.

What each reset does
~~~~~~~~~~~~~~~~~~~~

A core reset alone aborts a running pass, clears ``LOADED``, the record
queue, the ranked list, START, SECTOR_SET and all core registers except the
MCS table. The pass-through stages keep forwarding, and the result chain
passes upstream records only. While the core is in reset the fabric side ends
every core access with ERROR. The fabric learns of the core reset and of its
end through a two-flop synchronizer on ``hclk``, so an access that starts up
to three ``hclk`` cycles after the core leaves reset may still end with
ERROR. If the core resets during an access before the
fabric has seen its acknowledge, the fabric ends that access with ERROR, and
starts no new core access until the previous acknowledge has been seen low. A
write is then either done once or not at all. The core leaves reset with the request already
counted as seen, so a request that is still high at release is never
executed.

A fabric reset alone ends the fabric side of any access without a response
(the master is in reset too). The core completes an access that it has
already seen, exactly once, or never sees it. The fabric starts no new core
access until it has seen the acknowledge low. The core keeps running.

No port accepts a transfer while the logic behind it is in reset: no beat is
captured and no record is queued during a core reset, and no AHB transfer is
taken while ``hresetn`` is low.

Throughput
----------

The Gram engine has L lanes (L = 4 in this design, 2 is the other legal
value), so one pair-subband takes 16/L cycles. Counted with AUTO set, from
the cycle in which the last beat of the load that completes the set enters on
the west edge to the cycle in which the last ranked record of the pass leaves
on the east edge, a pass over U users takes ``U(U-1)/2 * 16 * 16/L`` cycles
plus the pipeline's fill and the ranked records, 31,744 cycles plus about 200
at U = 32 and L = 4, as long as the result chain has idle cycles for the local
records. A new pair starts only
when the record queue has room for every pair in flight, so a busy chain
stalls the pass between pairs and never inside one.
