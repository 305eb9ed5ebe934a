Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan,
and a second time by reading the plan against the requirements. Each row is a failing case that
was shown on the plan, with the fix now in the specification and the test or run that covers
it. Rows R2-1 to R2-6 come from the second reading.

"Bench run" names a run of the top testbench by the value of its ``+test`` plusarg. The
sign-off configuration runs ``registers``, ``lengths``, ``sustained_workload``, ``seeded``,
``backpressure`` (twice, with cases win40 and pad20), ``starve``, ``stall_boundary``,
``arithmetic``, ``reset_core``, ``reset_writes`` and ``reset_csr``, on every landing. "Case" names a file set in
tests/cases written by the reference model. "Layout check" is scripts/check_layout.tcl on the
placed tile and top, also run on every landing. A row whose check needs a routed layout says
that it is not yet run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A key block that arrives late: its row 0 was loaded ahead from the slot's previous
       block. The same lag hits the first Q read of a late query block and the first flush into
       a late-seeded slot.
     - high
     - Complete and seeded flags set after each block's last word. The sequencer checks them
       for the token about to enter its read stage and for the one in it, and holds the block
       meanwhile.
     - Bench run ``starve`` (case win16): the feeder is held before query blocks 2 and 8 start,
       before key blocks 3 and 8 are loaded ahead, and before they are seeded, and a stall
       must be seen at each.
   * - DR-2
     - ``m_ret_tready`` low gates the retire logic's own clock, so the stall never clears, or a
       beat is sent twice.
     - high
     - The stream inputs, retire readout, skid buffer, ready register, partial-sum banks, stall
       logic and register block run free of the stall.
     - Bench runs ``backpressure`` (random ready with long and short gaps, every beat and
       ``tlast`` checked) and ``stall_boundary``.
   * - DR-3
     - Slot reuse by "first finished" destroys block 0 while it is still in the band.
     - high
     - Key block j lives in slot j mod 8, and a slot is reused only after its block's last
       use.
     - Bench runs ``registers`` (case len1, 1 block), ``seeded`` (len2, 2 blocks), ``lengths``
       (len7 and len8), ``backpressure`` (win40, 9 blocks), ``sustained_workload`` (10 blocks)
       and ``starve`` (win16, 16 blocks, every slot reused), all against the model.
   * - DR-4
     - A windowed slice sum drops a result that survives only after heavy cancellation.
     - high
     - The slice sum is the exact sum rounded once. A window handles ordinary slices and an
       exact serial path the rest (see R2-3).
     - Cases arith_dot (cancellation to 2^-70, ties, sticky bits), arith_window (negative sums
       at every place of the window, ties at many depths, exact-path slices of every kind) and
       arith_cancel (accumulations cancelling to every depth in every update lane), bench run
       ``arithmetic``.
   * - DR-5
     - Seed beats split by head half, so a pass seeded with the previous pass's output puts
       half of each word in the wrong bank.
     - medium
     - One dK and dV layout for ``m_ret_`` and the seeds, and seed beats go to banks by beat
       number.
     - Bench run ``seeded``: the retire stream of case len2 goes back unchanged as the seeds
       of case win0 (same length, every pair masked), which must then return exactly the
       stream that it was fed.
   * - DR-6
     - A toggle crossing reset from one side only completes, hangs or repeats an access.
     - high
     - Each reset reaches the other domain, either reset clears both sides of the handshake,
       ``csr_ack`` stays low in a core reset, and a pending request is performed after it.
     - Bench runs ``reset_core`` and ``reset_csr``, with odd and even access counts and an
       access in the first cycle after each reset.
   * - DR-7
     - A stall register that resets to 0 lets the sequencer read unwritten SRAM words.
     - high
     - The stall register resets to 1 and stays set until a pass starts.
     - Four-state reset simulation (tools/reset_4state.sh, on every landing): from all
       registers unknown, every control output must be known for 200 cycles after reset and
       the three stall copies must be 1. Gate-level runs of the bench on the synthesized and
       routed netlists from three random starts and from all ones (sign-off gatesim: 23 of 23
       in the tile's run, 22 of 22 in the top's passing run on B9).
   * - DR-8
     - A stager half freed at its last read is refilled while the softmax-gradient unit still
       uses its L and D.
     - high
     - A stager buffer, L and D included, is freed when the broadcast register sends the
       block's last pair.
     - Bench run ``stall_boundary`` (case seed128_p1, one block pair a query block): ready is
       held low at a different beat of every retire and the K/V feeder is starved before key
       blocks 3 and 6, so the block stops at or just past a query-block boundary while the
       Q/dO feeder runs ahead.
   * - DR-9
     - Masked pairs still add 0 x NaN from padding rows.
     - medium
     - Masked pairs skip the update.
     - Bench run ``backpressure`` with case pad20 (20 tokens, padding rows and their L and D
       all ones).
   * - DR-10
     - A skid buffer popped on the registered ready loses or repeats beats.
     - medium
     - Transfer on ``tvalid`` and ``tready`` at the pin. The registered ready feeds only the
       stall.
     - Bench run ``backpressure`` and the stream protocol assertions at every stream port.
   * - DR-11
     - A square tile grows after routing and the 2 x 2 cluster no longer fits the arm.
     - high
     - Tile with its long side along the arm, outline set from the first routed tile.
     - Layout check at placement (utilization, outline and notch, tile orientations, channels
       of at most 10 um, SRAM pin edges, pin sides, routing layers, scan chains). The first
       tile netlist gave a 116.1 x 75.06 um tile and a 242.2 x 160.1 um cluster in a
       193.6 um arm. The routed tile (T4) is 107.7 x 69.7 um at 64.6% of its core, and the
       routed top keeps both clusters in their arms with channels of 9.87 to 9.92 um (make
       check-final-top).
   * - DR-12
     - The top's units as first planned exceed the 16,000-cell estimate.
     - high
     - Time-shared adder tree on four adders, L and D held once.
     - Cell count per unit at synthesis: 43,861 top cells at the first synthesis (7,445 um2
       after the scan swap, against 4,000 um2 planned), 44,166 at the latest. The outline grows
       to 774.4 x 387.2 um (specification, section Floorplan).
   * - DR-13
     - Balancing the top's registers to the tiles' clock pins breaks the 100 ps skew across
       the hierarchy.
     - high
     - Each tile's clock pin is reached earlier by its insertion delay.
     - Register-to-register skew of both routed levels at SS and FF (make clock-skew): 94.8
       ps at SS and 48.4 ps at FF on B9, after late gated branches were moved to earlier
       taps. Flat timing of both levels (make flat-timing-final): hold +21.7 ps at SS and
       +7.7 ps at FF.
   * - DR-14
     - SRAM inputs clocked from a register leaf need thousands of hold buffers at FF.
     - medium
     - SRAM clock pins from a tap about 50 ps ahead of the register leaves.
     - Hold at FF in the routed top B9: no hold buffer drives an SRAM input (11,785 hold
       buffers in all, on scan inputs, register inputs and ports), and the worst SRAM input
       has +7.7 ps of hold at FF.
   * - DR-15
     - Feed points 50 um apart give 2.9 to 4.4% drop over the tile clusters.
     - medium
     - Feed areas at most 35 um apart over the clusters.
     - Static drop per rail, fed at a bump on every crossing of the M8 and M9 straps (30 um
       pitch), with each 256x256 SRAM at 12 mW and each 64x256 at 4 mW: sign-off's ir check
       at the top, and make ir-drop at both levels. The top needed M7 every 10.8 um and M6
       every 5.4 um over the SRAMs (runs/top-power-grid.rst).

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A slot freed when its block leaves the band takes the next block's seeds while the
       retire output is blocked, and loses unretired dK and dV. Across passes, a feeder running
       ahead overwrites the previous pass's live slot.
     - high
     - A partial-sum slot is free only after its block's last retire read, a band slot only
       after its block's last K/V read. A pass starts only after the previous one has retired
       every block, and the streams take beats only during a pass.
     - Bench runs ``backpressure`` and ``stall_boundary`` (ready low during a retire with the
       feeder ahead) and ``seeded`` (passes back to back).
   * - R2-2
     - The stall closes the clock gates during a reset, so gated registers keep stale state.
     - high
     - While the synchronized core reset is active every clock-gate enable is forced on.
     - Bench run ``reset_core``: a reset during a pass with feeder gaps, and a reset while
       ``m_ret_tready`` has been low from beat 10, so that the stall is set and the gates are
       shut. A fresh pass (case pad20) is then checked against the model.
   * - R2-3
     - The window with a sticky bit rounds 1 + 2^-24 + 2^-80 - 2^-80 to 1 + 2^-23, and loses
       1 - 1 + 2^-80.
     - high
     - Slices with a nonzero product more than 64 exponent steps below the largest take an
       exact serial path while the block is held. The model sums exactly.
     - Case arith_dot (twelve exact-path slices, SLOW_SLICES checked), bench run
       ``arithmetic``.
   * - R2-4
     - In pass 1 the first query blocks have an empty band, are never freed, and the pass
       hangs. The block ranges of the streams were undefined.
     - high
     - Pass p takes query blocks 8p to NB-1 and key blocks 0 to NB-1-8p, and a pass without
       work ends five cycles after BUSY rises.
     - Bench runs ``stall_boundary`` (case seed128_p1, pass 1 taking query blocks 8 to 15 and
       key blocks 0 to 7) and ``registers`` (cases nowork_empty, nowork_len and nowork_win,
       which must end at once with no transfer).
   * - R2-5
     - A core reset shorter than a ``clk_csr`` period leaves the request toggle set, so the
       start write is repeated after the reset.
     - high
     - Either reset asserts the port side of the handshake at once, the core side is released
       only after the port side, and the core performs no access while its side is cleared.
     - Bench run ``reset_core``: a 3.1 ns core reset during a pending request, and after a
       START write with either access parity.
   * - R2-6
     - A 128-token window gives a query only 113 to 128 keys and has no mask at its far edge.
     - medium
     - A window register W masks pairs at a distance of W or more and skips block pairs wholly
       outside it. A token-exact window of 128 runs pass 1 for the ninth block.
     - Bench runs ``backpressure`` (case win40), ``arithmetic`` (win0) and ``stall_boundary``
       (seed128_p1, pass 1 with W = 128).

Third reading
-------------

Rows R3-1 to R3-5 come from a reading of the landed design against the requirements and the
hand-off that they ask for.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - The hand-off SDC of the top sourced sign-off's clock-arrival script by its absolute path
       and took the port delays' clock arrivals from it. In a timer without that script it
       stops at the ``source`` line, and in one that is not told that the clock tree is built
       every port delay counts from the ideal clock.
     - high
     - ``make views`` writes, for each level and mode, an SDC with every figure, object list
       and reference pin resolved, comments carried over and nothing sourced
       (scripts/views_sdc.tcl). The constraints that sign-off reads are unchanged.
     - ``make views-read``: each written SDC read by OpenSTA on the hand-off netlist and SPEF
       at SS and FF without a message, and ``make views-compare`` against the source SDC
       (runs/views.rst). The check failed on the source SDC put in place of the written one.
   * - R3-2
     - Requirement 8 was shown only indirectly: the bench proved that no beat is lost under
       backpressure, not that the block holds within three cycles of ``m_ret_tready``
       falling, nor that every tile sees the stall and p/ds exactly one cycle after the top's
       registers. A stall one cycle late into one tile passed 8 of the 11 runs, and failed
       the other three only through retired data.
     - high
     - Checks bound into the RTL from tb/atb_stall_check.sv: the stall register set by edge
       n+1 and every tile's stall input high from n+2 after ``m_ret_tready`` is taken low at
       n with a beat waiting, no register that the stall holds changing at a held edge, and
       each tile's p and ds registers equal to the top's one cycle later at every load.
     - ``make stall-checks``: every run of the bench with the checks bound in, in CI and in
       ``make signoff``. Sign-off's own bench may not reach inside the design, so it carries
       no binds. ``make checks-selftest-stall`` fails on copies of the RTL with one more
       register on tile 5's stall and on p/ds into tile 6 (runs/stall-assertions.rst).
   * - R3-3
     - scripts/checks_selftest.mk set the equivalence tool's own variable name, so a tool's
       name stood outside tools/.
     - low
     - The self-test sets the neutral ``EQUIVALENCE_BUDGET_S``, which tools/equivalence_tile.sh
       maps.
     - The self-test's no-answer case, run with the new name: the equivalence job ran out of
       its one-second budget and the check failed with exit 2, as expected.
   * - R3-4
     - The specification's floorplan still gave the 116.1 x 75.06 um tile and an outline "to
       follow", and its cell table ended at 44,166 cells for the top.
     - low
     - Floorplan and Cells and area give the final tile (107.73 x 69.66 um) and top (745.2 x
       372.6 um, notch 372.6 x 186.3 um), the clusters and channels, the counts at sign-off,
       and the top's planned size corrected to 46,000 at the first synthesis.
     - Sign-off's placement, size and goals checks on T4 and B9 (runs/limits-corrected.rst).
   * - R3-5
     - The reasons for the core reset's reach into the band store's and stager's SRAM pins and
       into the clock-gate enables named no run that shows them.
     - medium
     - Bench run ``reset_writes``: the core reset asserted in a cycle in which a band store and
       a stager SRAM write are issued, with all three stall copies set, the top's enable
       closed and the retire output blocked, then case arith_dot from START against the
       model. Both reasons in signoff/sanya_atb.toml name it.
     - Bench run ``reset_writes`` in sign-off, and its conditions at the assertion checked in
       ``make stall-checks`` (runs/stall-assertions.rst).

Revision 1.1 and the 1.0 hand-off
---------------------------------

Row E1 comes from the review of the revision 1.1 plan, rows R4-1 to R4-4 from a reading of
what landed at release 1.0, made on a clean rebuild.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A consumer that holds ``m_ret_tready`` low while idle and raises it in the cycle in
       which ``m_ret_tvalid`` rises takes the beat at once, yet ``out_valid & ~ready_q`` (the
       stall's ``out_blocked``) reads 1 in that cycle, so a counter fed from it counts a wait
       that never happened at every restart of the retire stream.
     - high
     - The counted bit is ``out_valid_q & ~ready_q``, the pin condition of the previous cycle,
       from a new copy of ``out_valid`` beside ``ready_q``. It reaches the counter exactly two
       cycles after the pin cycle with no register on the wire, and the interface states the
       lag.
     - Bench run ``lengths`` (case len8 with a consumer that raises ready only with valid:
       RETIRE_WAITS reads 0 after 256 beats offered after a cycle of ready low), the pin count
       compared after every pass of every run, the per-edge checker in ``make
       stall-checks``, and the faulty copy fed from ``out_blocked`` in ``make
       registers-faults`` (runs/eco1-bench.rst).
   * - R4-1
     - The top's timing views give ``clk_core`` a clock-tree path of 508.8 to 645.6 ps at SS,
       while the measured insertion delay to the registers is 567.5 to 662.3 ps, so a chip
       tree balanced from the views clocks the port registers up to 59 ps off the budgets.
     - medium
     - The cause was threefold: the layout tool's view took every clock sink, the SRAM clock
       pins among them (their taps lead the registers by design, 508.8 ps was an SRAM), took
       the earliest early and the latest late arrival rather than each register's midpoint,
       and was timed on the flow's extraction from an ideal edge, where the measurement drives
       the port through the constraints' BUFx4 (15.6 ps of its own at SS). The top's views are
       now written one corner a session with sign-off's SPEF, and each clock-tree path table
       is written again as the earliest and latest register insertion delay, midway between
       early and late arrival, with each tile's registers from a table of its own
       (flow/top/views.tcl). doc/integration.rst gives the figures with and without the
       driver.
     - ``make views-read`` times both levels' hand-off netlists and SPEFs flat at 0 and 40 ps
       of transition on both clock ports and fails a figure more than 2 ps from the view's:
       on the ECO'd top all came within 0.11 ps at SS, TT and FF (runs/views.rst). Its
       self-test fails a view whose latest path is 5 ps late.
   * - R4-2
     - The hand-off SPEF is the flow's extraction: with it the top reads +7.5 ps of setup and
       +7.7 ps of hold, against sign-off's +10.7 and +4.9 ps.
     - medium
     - The hand-off holds a SPEF for each corner, the file that the level's sign-off run
       extracted and timed, copied only when that run's report lists the level's final DEF
       with its present checksum (scripts/views_parasitics.py). The top's timing views are
       written with the same files.
     - ``make views-read`` compares each level's worst slacks in each mode and corner with
       its sign-off report and fails beyond 2 ps: on the ECO'd top func setup +13.10 against
       +12.43 ps at SS and hold +5.01 against +5.01 ps at FF. Shift-mode hold is listed, not
       judged (runs/views.rst gives why). The self-test fails the flow's SPEF (5.78 ps apart).
   * - R4-3
     - README and the release record named the release by a tag that a clone of main does not
       hold.
     - low
     - Each release is named by its commit, in the README and in runs/releases.rst. No tag is
       named.
     - A clone of main lists no tag (``git tag -l`` is empty), and runs/releases.rst gives 1.0
       as commit 7a71dc2.
   * - R4-4
     - The run record gave B9 11,785 hold buffers, none at an SRAM input. That count took only
       the top level: B9 holds 13,134, 1,349 of them inside the SRAM wrappers and units, and
       261 drive 278 SRAM input pins directly.
     - medium
     - scripts/hold_buffers.tcl counts the buffers that hold repair left in a final database,
       by hierarchy and by the end pins of their chains. The record, the integration notes and
       the README's open items give its figures and their causes. The 1.0 layout is kept.
     - ``make hold-buffers`` on B9 and ``make hold-buffers-eco1`` on the ECO'd top, and
       ``make checks-selftest-hold`` on faulty copies of the final DEF (runs/top-final.rst).

Revision 1.2 and the 1.1 release
--------------------------------

Rows P1 to P5 come from the review of the revision 1.2 plan, rows R5-1 to R5-3 from a reading
of release 1.1, and row F1 from the work on the revision itself.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - At release 1.2 ``make signoff`` builds only T5 and B10, so ``[frozen]`` finds no T4 or
       ECO'd top to start from, or, written into the same folders, compares each layout with
       itself.
     - high
     - T5 and B10 are built in folders of their own (build/tile_r12, build/top_r12) and take
       their outline and pins from T4 and the ECO'd top, which make builds in their 1.1
       folders as references where they are missing.
     - Frozen passed at T5's sign-off against T4 and at B10-1's against the ECO'd top
       (runs/r12-tile.rst, runs/r12-top.rst). The release run is not yet made.
   * - P2
     - B10's rebuilt tree moves the port registers' insertion delay, so the chip, balanced on
       the 1.1 views, loses setup and hold at the ports; a chain whose length changes by an
       odd count inverts its scan data.
     - medium
     - The port budgets count from the mean clock arrival of the top's registers. ``make
       port-reference-r12`` fails a clock whose mean moved more than 10 ps at SS, TT or FF
       against the ECO'd top's, on the hand-off views' parasitics. B10's ECO stage buffers
       each clock's root up to the 1.1 mean at SS. ``make port-registers-r12`` compares the
       clock arrival of each register that a port reaches in one stage, within 10 ps, which the
       ECO stage aims each such register at, and
       ``make views-clock-compare`` the views' earliest and latest clock-tree paths
       (registers of both levels). The stitch keeps each chain's 1.1 length parity, and
       ``make scan-parity`` fails a chain whose inversion changed unless a declared file
       states it.
     - The checks' self-tests (runs/r12-checks.rst). On B10 (9c2cf94) both clocks' means lay
       within 2.2 ps of 1.1's at every corner and 502 of 986 ``clk_core`` port registers
       beyond 10 ps at SS. B10's ECO stage now moves the port registers one by one
       (flow/top/port_registers.tcl); after three attempts 2 of 986 stay beyond 10 ps at SS
       (+13.2 and +11.8 ps) and none at TT or FF (62a1098), listed in signoff/pending with
       their cause, and the means lie within 5.7 ps. The views' clock-tree paths are listed
       there too (runs/r12-top.rst). Chain inversion kept on all 37 chains of B10.
   * - P3
     - The landing checks read the placed tile's chains; with chains stitched after the tree
       every landing fails, or the new chains go unchecked.
     - medium
     - The landing checks take T5 through the tree and the stitch, check its chains there
       (``make check-chains-tile-r12``), prove the stitched netlist equal to the revision's
       RTL and run the early sign-off on it. The placed-layout check names the chains of such a
       layout as not checked there.
     - Landing steps ``r12_tile_stitch``, ``r12_tile_chains``, ``r12_tile_equivalence`` and
       ``r12_tile_early``, and ``make checks-selftest-chains`` (a copy with two flops swapped
       across leaves fails).
   * - P4
     - A sign-off goal on hold buffers names a figure that sign-off never computes, so the
       goals check fails at both levels.
     - high
     - Power is a goal on ``power_mw`` in each revision 1.2 configuration (9.7 mW, 300 mW).
       The hold-buffer bounds (1,000 and 4,000) are an option of the project's count, which
       fails above it, and a miss stands in signoff/pending.
     - T5's goals check passed at 8.247 mW. ``make checks-selftest-hold`` fails B9 with a bound
       one below its count; T5 passes its bound with 712.
   * - P5
     - The power patch applied to the 1.1 copy would synthesize the ECO's cones again and
       change the ECO'd top and B10's reference under it.
     - high
     - eco/power.patch is applied after the 1.1 patches to build/r12/src, a copy of its own
       with a design file for each level. build/eco1 and its sign-off configuration are
       untouched.
     - T4, B9 and the ECO'd top rebuilt byte-equal from main with the revision's scripts, in
       folders apart (runs/r12-tile.rst, runs/r12-top.rst).
   * - R5-1
     - The release 1.1 run was built at one commit and moved to two later ones while its
       sign-off runs went on, so no record shows one run of the release commit.
     - medium
     - runs/releases.rst states the rule: a fresh clone of the release commit alone, never
       moved during the run; the record check's rows are committed before it from a run with
       ``--record``, and the run's record lands later. It also gives the command that
       rebuilds each release from its commit.
     - The release 1.2 run, not yet made.
   * - R5-2
     - ``make signoff`` signed off the tile, the 1.0 top and the ECO'd top one after another
       (22 min, 1 h 53 min, 2 h 6 min), though both tops depend only on the tile.
     - medium
     - ``make signoff`` builds the layouts first, signs off the tile, and then signs off both
       tops side by side with 7 threads each, each run's output printed when it ends. Since the
       sources carry revision 1.1 there is one top, signed off after the tile.
     - Not yet run whole. B10-1's sign-off alone peaked at 29.8 GB, so two tops side by side
       may not fit 48 GB (runs/r12-top.rst).
   * - R5-3
     - The flat sessions counted port delays from a register near the mean of both levels'
       registers, not from sign-off's mean over the top's own, so port slacks there differed
       from sign-off's.
     - medium
     - The flat sessions replace the constraints' mean-arrival functions by the mean over the
       top's own registers, as sign-off takes it, and log the reference.
     - Flat run on the ECO'd top with sign-off's parasitics (runs/r12-checks.rst): inputs on
       ``clk_core`` within 0.4 ps of sign-off at SS and 4.0 ps at FF. Output ports still read
       45 to 79 ps low, since the layout tool takes the reference pin's early and late
       arrivals the other way round; that is listed, not mended.
   * - F1
     - The checks of the routed 1.1 levels depended on the levels' databases, so after an edit
       to a shared flow script any check, run with another thread count, rebuilt T4 or B9 at
       that count. Seen once during this revision: B9 was rebuilt at 2 threads (it came out
       byte-equal to the 8-thread build).
     - medium
     - Those checks no longer name the databases as prerequisites (they read files as they
       stand and fail when one is missing), and ``make signoff`` builds every layout first at
       its own thread count.
     - ``make -n flat-timing-final`` builds nothing; T4, B9 and the ECO'd top compared
       byte-equal with their first rebuild after all of this revision's runs.

Register-port repair
--------------------

Rows R6-1 to R6-3 come from a reading of the register block and its port against the
interface, after release 1.1. Each was mended at its cause in the sources, and the top was laid
out again from them (B11). Row R6-4 is a case of R6-2's cause that B11 left, mended in the same
way and laid out again (B12).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R6-1
     - A one-block pass with the consumer always ready: a STATUS read that the core performs in
       the second cycle after the last beat's transfer returns 0, neither BUSY nor DONE, since
       BUSY falls on the edge on which ``pass_done`` pulses and DONE is set one edge later.
     - medium
     - STATUS reads DONE as ``done | pass_done``. A START in that cycle is still accepted and
       clears DONE.
     - Test ``status_end`` of the bench run ``registers``: back-to-back STATUS reads over a sweep of offsets around the
       pass end, then START at once.
   * - R6-2
     - START held on ``csr_req`` through a register-port reset that comes after the core has
       performed it: the port takes the held request again once it leaves reset, the core
       performs START while BUSY is 1, ERROR reads 0x4 and ``csr_ack`` rises. A held write of
       ERROR clears an event set in between.
     - high
     - A request stays taken until ``csr_req`` falls, and only a core reset, as the port sees it
       through a synchronizer of its own, forgets it. A request raised after the reset ends is
       still taken, after a pulse shorter than one ``clk_csr`` period too.
     - Test ``reset_csr_held`` of the bench run ``reset_csr``: long and short pulses with START and an ERROR write held,
       and a request raised in the first cycle after each reset ends.
   * - R6-3
     - ``rst_csr_n`` falls late in the ``clk_core`` cycle in which the core performs a write:
       the port side's reset reached the register block's ``access`` enable through two reset
       chains without a ``clk_core`` edge, so some of about 300 registers that only the core
       reset clears take the write and others do not (a pass started with the previous pass's
       SEQ_LEN bits, or DONE cleared with no pass started). Sign-off's crossing check follows a
       reset to the first register only, and the entry that took every register from both
       resets gave a reason that holds only for registers that the reset clears.
     - high
     - The core side takes the port side's reset through a plain synchronizer on ``clk_core``,
       after the port has retimed it on ``clk_csr``, so that the request flag is cleared only
       once the core side is held. The port takes a request into one register first, so that
       the reset never reaches the request flag, the held fields or the taken record directly.
       Each crossing entry now names the registers that its reset clears.
     - ``make reset-reach`` (every register that a reset reaches without a clock edge is
       cleared by it or listed with its reason), which fails on the sources before the repair;
       B11's sign-off crossings with the narrowed entries.
   * - R6-4
     - START raised just after a ``clk_csr`` edge, and ``rst_csr_n`` low from 1.0 to 3.0 ns
       after it: the request is first sampled at an edge at which the port side's reset is
       already 0, so it is never recorded as taken, and once the port leaves reset it is taken
       and performed, with ``csr_ack`` at edge 9. A requester that withdrew it, as the interface
       asks, takes that acknowledge for its next write, which is never performed.
     - high
     - A request that stands at the first ``clk_csr`` edge at which the port sees its reset,
       and still stands one edge later, is recorded as taken. That edge is read from one
       register that follows the port side's reset. A core reset still clears the record.
     - Test ``reset_csr_raised`` of the bench runs ``reset_csr`` and ``reset_csr_held``: START
       held and withdrawn for a write, with a short and a long pulse, and START raised after a
       short pulse before the next edge; each fails on the sources before the mend.

