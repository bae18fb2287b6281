Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each row below is a fault that a case
showed, the fix that the plan and the specification took, and the bench run
or flow run that covers it. Bench runs are named by their ``+test`` argument
(tb/README.rst). A second set of cases (S1 to S5) came from a later reading of
the plan, a third (S6 to S9) from a reading of the signed-off layout and
its constraints, a fourth (S10 and S11) from the counter-clear ECO and
the hand-off views of release 1.1, and a fifth (S12 and S13) from the spare
cells and the metal-only change of release 1.2. The derivative esm_wide
adds a sixth: W1 and W2 from a review of its definition, and W3 to W5 from
the review of its floorplan, pin, grid and clock plan before its first
routed run, which worked the cases of the plan alone. The speed grade's
lowered MCS store of release 1.5 adds G1, from a review of its plan and
trial route before the routed run by a reader with no part in the change.
F1 and F2 are two faults of the released function at a ``SECTOR`` write,
mended in release 1.6. All are kept in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A noise-power or base-index write lands during a pass. Where it takes
       effect depends on the phase of the clock crossing, so records differ
       from run to run, and one record can mix the beta of one MCS index with
       the threshold of another.
     - serious
     - Every write while PASS is set ends with ERROR and changes nothing. PASS
       stays set until the ranked list is queued.
     - ``pass_conflicts``
   * - R2
     - With AUTO, the last beat of the last user completes the set while its
       vector and norm writes are still in flight, so the first reads of the
       pass collide with them. A reload cut short by START mixes old and new
       subbands.
     - serious
     - The first beat of a load clears the user's flag, own-sector beats are
       dropped during a pass, and the set is complete only when the write
       pipeline is empty.
     - ``auto_frames``, ``pass_conflicts``
   * - R3
     - A strong user makes every exp term underflow to zero, and ln(0) is
       undefined.
     - serious
     - The exp argument is clamped at 1023/64, so every term is at least 2
       and the effective SINR saturates.
     - model tests, ``edges``
   * - R4
     - Two binary32 SINRs and the other fields do not fit in 64 bits. A user
       with no MCS met and a list shorter than 16 were undefined.
     - minor
     - 10-bit saturating SINR codes, a "no MCS" code with zero efficiency,
       and min(16, P) ranked records.
     - ``users2``, ``users6``
   * - R5
     - The reciprocal's operand was not named, so the two SINRs could need
       two divisions.
     - minor
     - One reciprocal r = 1/(s·a·d), with SINR_i = det·a·r − 1 and
       SINR_j = det·d·r − 1, in a fixed order of binary32 operations.
     - model against a double-precision reference
   * - R6
     - ``hresetn`` rises and the master starts a write at once. A release
       synchronizer would hold the slave in reset two more cycles while
       ``hreadyout`` reads 1, and the write would be lost with OKAY.
     - serious
     - The fabric flops reset synchronously from ``hresetn`` directly.
     - ``fabric_reset``
   * - R7
     - Gated flops never see a synchronous reset while their gate is off, so
       USERS and the old ranked list survive a core reset.
     - serious
     - Every clock gate's enable is forced on while its domain is in reset.
     - ``core_reset``, four-state reset simulation
   * - R8
     - A core reset of one block empties both pass-through pipelines, and
       the whole row loses the traffic in flight.
     - serious
     - The pass-through stages have no reset, and during a core reset the
       merge passes upstream records only.
     - ``core_reset``
   * - R9
     - A reset of one side during a handshake: a short core reset executes a
       stale request, a fabric reset clears address and data while the core
       samples them, a core reset clears read data that the fabric returns
       with OKAY.
     - serious
     - A core reset of at least 11 ``clk`` cycles, a request detector that
       leaves reset as "seen", and address, data and read-data registers
       without reset.
     - ``handshake_resets``, ``resets_together``, random-start reset runs
   * - R10
     - USERS = 1 gives no pair and a pass that never ends.
     - minor
     - USERS outside 2 to 32 is refused with ERROR.
     - ``ahb_errors``
   * - R11
     - An outline sized from the synthesized netlist lacks scan, taps and hold
       buffers, and six SRAMs with their channels do not fit in a north row.
     - serious
     - The SRAMs stand in a U with pins facing open logic, and the outline is
       set from the first full pass after scan, taps, tree and repair.
     - floorplan run at global route, floorplan check
   * - R12
     - The sign-off power adds the specified SRAM power to the power in the
       SRAM views, counting it twice.
     - serious as reported
     - Not changed. The view's part follows clock activity and gating, so
       only adding the specified figure keeps the analysis at or above the
       specification. The overestimate is stated as conservative.
     - sign-off ir check, with both parts in its run record
   * - R13
     - The 2% drop is judged from the block's M7 pins, so the chip's M8 and M9
       drop comes on top.
     - serious as reported
     - Not changed. The limit is the block's own. The integration notes give
       the assumed M8 pitch and each strap's current.
     - sign-off ir check, integration notes
   * - R14
     - In shift, a clock gate with its test enable at 1 passes no edge in the
       flow's timer, so shift hold behind it is never repaired.
     - serious
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free. The
       sign-off modes set them.
     - sign-off timing in shift at FF
   * - R15
     - About 4,700 hold buffers for the SRAM inputs were missing from the
       budgets.
     - minor
     - Counted in the cell and area budgets, or reduced by clocking the SRAMs
       early within the skew limit.
     - first full pass cell count
   * - R16
     - Minimum delays of 0 need hold delay on inputs whose flops are clocked
       late, which the rule of buffers only between pin and flop forbids.
     - minor
     - Port flops are clocked close to the mean arrival.
     - sign-off hold at FF on the stream inputs
   * - S1
     - With AUTO, every pass after the first starts as soon as one user has
       been reloaded, because the other flags are still set from the last
       frame. The pass mixes one new user with 31 old ones.
     - serious
     - Every LOADED flag is cleared when a pass ends.
     - ``auto_frames``
   * - S2
     - After a core reset SECTOR reads 0, so sector 0's loads are captured as
       the block's own, and the pass that follows runs on them under another
       sector's label.
     - serious
     - Nothing is captured until SECTOR has been written after a reset. A
       SECTOR write clears every LOADED flag and discards the load in
       progress.
     - ``core_reset``, ``framing``
   * - S3
     - An asynchronously asserted internal reset reaches the merge control
       and the clock-gate enables in the setup window, so a record can leave
       torn and a gate can pass a short pulse.
     - serious
     - The reset synchronizer is built from plain flip-flops, so the internal
       reset asserts and releases on ``clk`` edges. The 11-cycle minimum
       allows the two cycles of delay.
     - structure of the reset synchronizer, sign-off crossings check
   * - S4
     - A load partly dropped at the end of a pass, followed by the same user,
       is taken with its beats shifted and marked loaded.
     - serious
     - A load is dropped to its end once a pass has touched it, and a load
       boundary is also recognized after 64 idle cycles. The source leaves
       that gap between two loads of one user.
     - ``framing``
   * - S5
     - The pass-through stages of a row of eight start at random and take 16
       cycles to flush, longer than the minimum core reset.
     - serious
     - A power-up minimum of 24 ``clk`` cycles of ``rst_n`` for the whole row
       with the west valids low.
     - row bench (eight blocks) from a random start
   * - S6
     - The fabric loaded the address of the next transfer on the first
       ``hclk`` edge after it dropped ``req``, while the core's acknowledge
       could still be high, and the crossing was bounded at one ``hclk``
       period although the core takes the data two ``clk`` edges after the
       first synchronizer stage samples ``req``.
     - serious
     - The request registers load only on the edge that raises ``req`` and
       hold until the next launch. The bound from ``hclk`` to ``clk`` is one
       ``clk`` period.
     - ``make handshake-check`` (all twelve runs), sign-off crossings and
       exceptions checks
   * - S7
     - The die, which the abstract gives to integration, was 1.491 times as
       tall as wide, since only the core was held to 1.5.
     - minor
     - The core takes the rows that bring the die nearest 1.5 times its
       width, and the floorplan check holds the die's ratio within one row.
     - ``make check-floorplan``
   * - S8
     - The drop at the MCS SRAM rose to 3.07% with the chip's M8 grid three
       quarters of a pitch south of the assumed position.
     - serious
     - Extra M7 pairs over the east quarter and the MCS SRAM.
     - ``make grid-phases``
   * - S9
     - None of the project's own checks had been seen to fail.
     - serious
     - A fault for each, planted by the sign-off command at a release.
     - sign-off faults check
   * - S10
     - With a counter clear by register write, a clear and a dropped beat in
       the same ``clk`` cycle could lose the beat, and the patched
       specification first placed the clearing cycle after the end of the
       write's data phase, which comes only after the core has answered.
     - minor
     - The event of the clearing cycle starts the new count (the counter
       holds 1), and the clearing cycle is counted from the edge that ends
       the first cycle of the data phase.
     - ``framing`` (counter-clear sequence, at the clearing cycle and two
       cycles either side), ``make handshake-check``
   * - S11
     - In a scan-shift session with the hand-off SDC, 8,887 of the 9,804
       registers had no active clock edge, because the timer drops the
       clock gates' rising arc once their test enable is a constant 1.
     - serious
     - The hand-off shift SDC states the gates' test pins as rising, and the
       read-back counts the clocked registers in each mode.
     - ``make views`` (sdc_readback.log), fault ``gate_test_pins_held``
   * - S12
     - The metal-only change first took the FRAMING all-ones term straight
       from an inverter that also drives the counter's increment. The 30 um
       wire to the spares cut setup at SS from +30.9 to +2.2 ps, on a path
       that the change does not touch.
     - serious
     - A spare buffer beside the inverter takes the long wire, which left
       +21.4 ps. Sign-off timing is read on every layout of a metal-only
       change before it is taken, since no repair can follow.
     - fix_first and fix_record (runs/eco_status_saturated.rst)
   * - S13
     - A read of STATUS with both counters saturated, and after clearing
       one of them, was not in the bench, since each counter was saturated
       and cleared on its own. A clear of one counter that masked the other
       passed all twelve runs.
     - minor
     - The ``framing`` run ends with both counters saturated in turn, then
       reads STATUS after each clear.
     - ``framing`` (SATURATED reads), patched bench of release 1.2
   * - W1
     - The limits of the derivative held only the die area, which the
       release die (144.342 by 216.540 um) also meets, so a derivative built
       on the release's settings would sign off 216.5 um tall in a row
       limited to 150 um.
     - serious
     - Goals on the die's width over height (1.497 to 1.503) and on its
       height (at most 150 um) in the derivative's limits.
     - sign-off goals of esm_wide, ``make wide-check-floorplan`` (die ratio)
   * - W2
     - A die 144.342 um tall leaves a core of 526.6 rows, which cannot be
       built.
     - minor
     - Core 214.380 um wide and 527 rows (142.290 um), die 216.540 by
       144.450 um (31,279 um²), from flow/wide.mk.
     - ``make wide-check-floorplan``, sign-off goals of esm_wide
   * - W3
     - The phases of the drop were the release's, set for a die 216.54 um
       tall, plus two for the MCS store. For the turned die the phase just
       after the southmost VSS strap leaves the south end of the straps
       (0.52) and the one after the VDD strap leaves (0.39) were judged by
       none, and the plan named no origin or direction for the phase.
     - moderate
     - The plan states phase 0 and the direction. ``scripts/m8_sources.py
       --edge-phases`` derives the phases just before a strap enters at the
       north end and just after one leaves at the south end from the layout,
       and ``make wide-grid-phases`` judges them with 0.07, 0.19, 0.25, 0.5
       and 0.75 and prints the worst instance of each. A sweep of every
       0.02 of the pitch was not run: each phase takes about eight minutes
       of sign-off's drop analysis.
     - ``make wide-grid-phases`` in the derivative's sign-off
   * - W4
     - The plan named the norm store's clock pin (192 um) as the farthest
       sink, but the registers in the north-east corner of the east area are
       about 232 um from the clock pin, and it placed the port registers at
       the edges, 147 um away, where they stand within about 90 um of the
       clock pin.
     - minor
     - The plan gives the farthest sink as about 232 um (247 um in the
       release) and the port registers' places.
     - ``make wide-check-clock`` (insertion and skew at SS and FF)
   * - W5
     - With the port registers inside the die, the stream crossing between
       two copies runs up to about 270 um of wire, and the block's own
       constraints allow 585 ps to each half, 1,170 ps in all, against the
       915 ps of one period less uncertainty.
     - minor
     - The plan gives both halves and the estimate (about 490 ps). The sum is
       timed between two copies on the delivered Liberty views.
     - ``make wide-check-ports``
   * - G1
     - On the grade's trial route with the MCS store lowered, the spare
       distance check failed: one logic cell at (140.3, 35.5) um stood
       22.0 um from its nearest group (limit 20 um), since the pocket above
       the store took one of the 31 area groups and the centre of another
       fell inside the lower SRAM of the east stack. The review also found
       that the grade's drop phases in make did not hold the sweep's worst
       (0.1667 VDD, 0.4167 VSS), that the grade's settings followed a make
       argument rather than the build folder (a floorplan check of the grade
       without it failed, and no fault covered the new check), that the
       depth check allowed no placement snap below the set gap, and that the
       plan's depths, the rows of the pocket and the trial's worst path
       were misstated.
     - major
     - The grade places 32 area groups (farthest cell 18.13 um). Its drop
       phases are 0.1667, 0.25, 0.3333, 0.375 and 0.4167. ``FLOW_GRADE``
       follows the build folder, as the outline does, and the fault
       grade_mcs_at_edge puts the store back at the edge and expects the
       floorplan check to fail. The depth check allows 0.05 um below the
       gap, and the plan gives the snapped depth (18.30 um), the centre
       (21.31 um) and the phases without a strap above.
     - ``make grade-check-spares``, ``make grade-grid-phases`` and the fault
       grade_mcs_at_edge in the grade's record run (runs/grade_mcs.rst)
   * - F1
     - With AUTO set, a ``SECTOR`` write whose clearing cycle ended as the
       last ``LOADED`` flag of a frame was set ended with OKAY, and the pass
       that started in the next cycle ran on the old frame with the new
       sector in its records: the loader cleared the flags only one cycle
       after the register changed.
     - major
     - The write clears ``LOADED`` at the end of its clearing cycle, a flag
       set at the same edge included, and no load captured before then sets
       a flag later (eco/sector_write/sector_write.patch).
     - ``auto_frames``: a write to another sector clearing at every cycle
       from ten cycles before to ten after the frame's completion
   * - F2
     - An own-sector beat judged in the cycle after a ``SECTOR`` write's
       clearing cycle was ignored while the loader moved to its hold state,
       so the next user became the reference and its whole load was
       dropped.
     - moderate
     - The loader enters its hold state, and its gap timer restarts, at the
       end of the clearing cycle, so that beat is the first own-sector beat
       after the write.
     - ``framing``: a beat from three cycles before to three after the
       clearing cycle, then another user's load, after a core reset, with
       the sector written again and with a change of sector
