Design review
=============

The plan was reviewed twice before design work by readers who had only the
requirements and the plan. They worked concrete cases through it and
reported faults they could show. The table keeps each finding with the fix
that the specification now carries and the test or run that covers it.
Severity S is a fault that breaks the function or a requirement, M one
that degrades it. Findings 19 to 23 come from a review of the release 1.1
plan (spare cells and hold margin), and their covering runs are those of
release 1.1 (``runs/release_1_1.rst``). Findings 24 to 27 come from a review of the
release 1.2 rules for the error receiver's marker window, the spectrum
store's invalid blocks and the scaled error in D, by a reader who had only
the requirements, the specification and the interface.

.. list-table::
   :header-rows: 1
   :widths: 4 30 4 32 20

   * - No.
     - Failing case
     - Sev.
     - Fix or reason for none
     - Covered by
   * - 1
     - After reset p = 0 while R averages, so the first solves write w = 0
       and block 4 leaves as 96 zero samples. R then has five updates
       against p's one, 13 dB low.
     - S
     - R and p are updated together from the same stored block, both
       averages ramp their weight from k = 0, and the solver only runs
       after the branch choice and 2^k_p updates.
     - bench ``startup``
   * - 2
     - Start weights 1/2, 1/2 cancel when the branches arrive in
       antiphase, and the loop never acquires.
     - S
     - Start weights w1 = 1, w2 = 0, then one branch chosen for all bins,
       then MMSE.
     - bench ``antiphase``
   * - 3
     - The 32x46 pair was used as an error buffer, against the memory list
       of the requirements.
     - S
     - Both 32x46 macros are the 32-word stage lines of the inverse and
       error FFTs. Waiting errors sit in a 96-entry register buffer.
     - specification, Memories; synthesis macro list
   * - 4
     - Errors matched to blocks by count alone: one lost error shifts every
       later block, and a block cut by reset feeds the next one.
     - S
     - ``out_first`` marks each block, the demapper echoes it as tag 1,
       a marker goes to the block whose window (O(b) + 72 to O(b) + 199)
       it falls in, and short, long, overflowing or late blocks are flagged
       and skipped. Errors are dropped silently
       after reset until the first accepted marker.
     - bench ``link_faults``, ``lost_marker``, ``stray_marker``,
       ``resets``
   * - 5
     - The error buffer could read and write one word in one cycle at the
       edges of the latency range.
     - S
     - Entries are flops with a full bit and a block parity. The range of
       L is 72 to 199, derived from the schedule, and one cycle outside it
       is flagged.
     - bench ``latency_min``, ``latency_max``
   * - 6
     - A fixed determinant floor zeroes a healthy branch when the other is
       dead.
     - S
     - delta is at least 1 and the bound is delta (R11 + R22 + delta); a
       dead branch gives det well above it.
     - bench ``dead_branch``
   * - 7
     - Seven 128x64 macros in one column are 235 um tall against a 138 um
       box.
     - S
     - Two columns of three across the junction logic, the weight memory
       in the south-east arm.
     - ``make check-floorplan``; runs R1 and A2 route with no overflow
       and no router violation
   * - 8
     - The b+5 bound counted only the solver.
     - M
     - The write of slot j is at B(b) + j + 70 and the next read at
       B(b+1) + j - 2, counted from the statistics update.
     - bench (every run compares the weights' effect bit for bit)
   * - 9
     - With bit-reversed input and decimation in time, the 64-word line is
       the inverse FFT's last stage, not its first.
     - M
     - Stated in the specification, stage delays 1 to 64.
     - FFT unit test against the model's stage vectors
   * - 10
     - The error buffer tag was one bit short.
     - M
     - Moot: the buffer is position-addressed with a block parity.
     - none needed
   * - 11
     - R12 saturates before R11 and R22, which gives a wrong det and a
       phase error.
     - M
     - R11 and R22 are held within 15 bits, the range of R12's parts.
     - bench ``full_scale``
   * - 12
     - The revision B budgets need margin that the frozen clock tree
       cannot give later.
     - M
     - Revision A closes with 113 ps of setup slack on ``br_`` inputs and
       95 ps on ``out_`` outputs.
     - port slacks of the routed revision A at SS (run A2: 270.5 ps on
       ``br_``, 342.4 ps on ``out_``, from ``eco/port_slack.tcl``); the
       revision B ECO (runs B6 and B8) needed no port repair, and its
       sign-off runs RB6 and RB8 passed slack at the revision B budgets
   * - 13
     - Registers behind a closed clock gate never see a synchronous reset
       and stay X.
     - M
     - The reset is ORed into the enable of every gated bank.
     - four-state simulation after reset
   * - 14
     - A macro halo blocks the hold buffers meant for the macro inputs.
     - M
     - 1 um halo and a 4 um partial placement blockage beside each pin
       edge, and a clock buffer of its own for each macro.
     - ``make check-floorplan``; sign-off runs S3 and S7 on run A2 and S8
       on A2 with the closing ECO E18: hold met at every corner, +2.1 ps
       at FF
   * - 15
     - Per-bin branch selection with equal branches in antiphase picks
       X1 in some bins and -X1 in others, which scrambles the block the
       decisions need.
     - S
     - One branch for all bins, chosen from the sums of R11 and R22 over
       all bins, switched in one frame, with both averages restarted.
     - bench ``antiphase``
   * - 16
     - R keeps averaging while p is frozen over an error gap, so the first
       solve after it gives weights of about 700.
     - S
     - R and p are updated in the same slot from the same stored block and
       only together.
     - bench ``link_faults``
   * - 17
     - The clamp at delta^2 is far below the true bound delta (R11 + R22 +
       delta), so one LSB of rounding gives weights of 1000.
     - S
     - A slot whose det is below delta (R11 + R22 + delta) keeps its old
       weights and sets flag 2.
     - bench ``solver_bound``
   * - 18
     - With k_R = 8 and k_p = 6, R and p have different start-up bias and
       the first MMSE weights are 9 dB too large.
     - M
     - Both averages start at k = 0 and raise k as their common update
       count doubles.
     - bench ``startup``
   * - 19
     - A spare flop would join a scan chain, since stitching chains every
       SDFH flop, or fail the scan shift check, which stops on an SDFH
       outside a chain.
     - S
     - The spare flop is a plain DFFHQNx1, every spare is named
       ``spare_*``, and stitching and the scan shift check skip the
       prefix (the check stops on a spare along a chain).
     - ``make scan-shift`` and ``make check-spares`` (spare on a chain)
       on the final database, both passing in R1.1
   * - 20
     - The flow's own repairs meet the spares: tie-fanout repair splits
       or stops on dont_touch spares, a dont_touch spare flop stops the
       tree builder, and a group tie shared by many inputs reached
       3.15 ns of slew on four flops.
     - M
     - Spares are made after the clock tree and its hold repair, with a
       tie cell for every two spares (at most six input pins).
     - sign-off's electrical check on the tie nets, and ``make
       check-spares`` (tie sinks at most ``SPARE_TIE_SINKS``), both
       passing in R1.1
   * - 21
     - The whitespace of the routed database cannot take about a
       thousand spares: two new cells in the closing ECO's trial E11
       released 15 held nets and left 11 markers.
     - M
     - Spares go in before the global route, and release 1.1 has a new
       detailed route and new closing ECO trials.
     - the release 1.1 route (R1.1a, no violation after 10 passes) and
       the closing ECO's trials E19 to E23, the last with no new marker
   * - 22
     - Neither route-time nor post-route repair alone reaches 6 ps of
       hold: the route took about 10 ps from the global-route margin, and
       hold cells on functional paths cost setup, which had 11.1 ps.
     - S
     - Hold endpoints are counted by class. Hold is repaired in two
       rounds at global route, the second on the legalised placement, the
       scan input links between clock leaves get a margin of their own,
       functional hold cells keep setup above a margin, and the closing
       ECO mends what is left. The 6 ps is a goal on ``hold_slack_ns`` in
       both sign-off configurations.
     - the class counts before (13 endpoints under 6 ps after the route)
       and after (none under 7 ps after E21 and E23), and the goal in both
       sign-off runs of R1.1
   * - 23
     - Revision B's reroute list (``net2202`` among its nets) and keepouts
       belong to release 1.0's route, so on a new route ``make eco`` stops
       or reroutes the wrong nets, and spares at the east end of the south
       edge would sit under the new ``err_`` wires.
     - M
     - Both lists are found again by trials on release 1.1's revision A,
       and no spare stands in the error-return channel
       (``ERR_CHANNEL_LENGTH_UM`` by ``ERR_CHANNEL_DEPTH_UM``).
     - revision B's trials B9 to B12 (new keepouts, empty reroute list),
       its sign-off in R1.1, and ``make check-spares`` (channel)
   * - 24
     - A lost marker also loses the complete block before it when the lost
       block's first error arrives before that block's deadline, and an
       error tagged as a marker can lose the next block too. The
       documents only said that such a fault costs the blocks it touches.
     - M
     - The specification (Error receiver) and the interface (Where
       requests meet) give both cases with their latency thresholds
       (O(b) + 169 and L + m >= 200), and a fall of L below 72.
     - bench ``lost_marker`` (L = 72, both blocks lost) and
       ``stray_marker`` (L = 168, error 12, one block lost)
   * - 25
     - No outcome was given for a latency of 328 or more.
     - M
     - The specification and the interface's latency table state that
       L + 128 m behaves as L, matched m blocks late after m missed blocks.
     - no test
   * - 26
     - The 96/128 share of E holds exactly in expectation only for white
       signals. Near a null of a branch's channel the remaining term is
       large against the bin's own correlation (h1 = [1, 0.5, -0.3, 0.2],
       bin 64: first w1 0.37 where 0.15 is due).
     - M
     - The specification (Number formats) states the approximation and
       that it does not move the converged weights.
     - bench ``first_mmse_gain`` (flat channels only)
   * - 27
     - The overflow event would be dead logic, since no block's error can
       reach an entry before the previous block's read of it.
     - M
     - Not taken. An error that arrives in the cycle of its own missed
       read is written and stays in the entry, so the next block's error
       there overflows.
     - bench ``latency_max`` (block 22: error 40 one cycle late, block 23
       overflows and misses)
