Stall and broadcast checks in the bench, and a core reset during store writes
=============================================================================

Requirement 8 asks that a registered stall at the top reach every tile the next cycle, so that
ready falling at the output port holds the whole block within three cycles, and that p and ds
reach every tile the cycle after their top register. The bench showed this only through its
effects (no beat lost, retired data equal to the model). Checks that watch the
registers themselves were added, and a bench run for the core reset that the crossing reasons for the
SRAM pins and the clock-gate enables rely on.

The checks
----------

tb/atb_stall_check.sv binds checkers into the RTL, which is unchanged, and
tb/atb_stall_check_pkg.sv is where the top's and the tiles' checkers meet. The checkers are
bound into modules that exist only in the register-transfer design (atb_stall at the top, the
dot unit, delay line, update unit and flush register in the tile), so a run on a netlist of
either level still elaborates and leaves the checks of that level out.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - check
     - rule
     - registers watched
   * - (a)
     - Edge n is a rising edge at which ``m_ret_tready`` is sampled low with ``m_ret_tvalid``
       high. All three stall register copies must read 1 just before edge n+2 (set at n+1),
       and so must the ``stall`` input of every tile (the block holds from n+2), as the
       Sanya-ATB specification (section Stall) states.
     - ``stall_top_q``, ``stall_half_a_q``, ``stall_half_b_q``, ``u_tile0.stall`` to
       ``u_tile7.stall``
   * - (b)
     - An edge is held when ``stall_top_q`` reads 1 just before it. No register that the stall
       holds may change at a held edge. The tile's own stall input is not used, so a tile whose
       stall comes a cycle late is caught at the first held edge.
     - in every tile: beat, row and pair registers, the dot unit's pipeline, the delay line,
       the update pipeline and lanes (accumulators and adder stages), the flush register's
       values, in 18 groups a tile (144 in all)
   * - (c)
     - After every edge at which a tile advanced, its pair registers equal the top's broadcast
       copy of its half from before that edge: valid always, and p, ds, skip and the first and
       last marks when valid is set (a load).
     - ``pair_valid``, ``pair_p``, ``pair_ds``, ``pair_skip``, ``pair_first``, ``pair_last``
       against ``pds_valid``, ``pds_p``, ``pds_ds``, ``pds_skip``, ``pds_tag[1:0]`` of the
       softmax-gradient unit

Not held by the stall, and so not watched: the next k and v rows, the exact path, and the
flush register's pop side. The exact path writes its result into the dot unit's stage 2 sum
while the block is held, so that group is copied again after an edge with ``exact_finish``.

For (b) a tile checker must copy a group at the first held edge, one cycle before the
register's value can reach it through the package, so the top's checker passes on the stall
register's input instead and checks at every edge that the three copies took it. Groups are
clocked only at held edges and the edge after, through a latch-gated clock of the checker's
own, which keeps them cheap in long runs.

Every run ends with a summary line before its verdict, and the bench fails if only some tiles
have checkers. From the sign-off run on the working tree:

::

    stall checks: top side in, tiles 11111111, 144 register groups, 5312 blocked retire edges, at least 16306 held edges and 7680 pair loads in every tile
    stall checks: top side in, tiles 11111111, 144 register groups, 0 blocked retire edges, at least 1568 held edges and 13312 pair loads in every tile

The first line is ``backpressure`` with case win40, the second ``sustained_workload``. Check
(a) meets edges n in ``backpressure``, ``stall_boundary``, ``reset_csr`` and
``reset_writes`` only, since the other runs never block the output.

Runs on the design
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - result
     - time
   * - ``signoff run signoff/sanya_atb.toml --only design,bench -j 4``, working tree
     - bench passes (16 of 16 items, 12 runs BENCH PASS), design fails (below)
     - 28.2 and 29.1 s of simulation in two runs (22.4 and 24.4 s for an unchanged copy)
   * - ``signoff run signoff/atb_tile.toml --only design,bench -j 4``, working tree
     - bench passes (15 of 15, 12 runs), design fails in the same way
     - 31.5 and 26.3 s of simulation in two runs
   * - the simulator, every run of design.json
     - 12 of 12 BENCH PASS
     - 0.4 to 3.7 s a run
   * - the gate-level bench build of sign-off, with the final netlists of the last sign-off
       runs: the top's netlist (tiles in RTL) and the tile's netlist (top in RTL)
     - both build, and ``reset_writes``, ``registers``, ``reset_core``, ``backpressure``
       (pad20) and ``reset_csr`` pass from random and all-ones starts
     - not timed

The sign-off times were taken on a shared machine, four runs at a time, and move by several
seconds between runs. Instruction counts of sign-off's Verilator build are steadier: the
checks add 2.3% over the 11 earlier runs (88.84 G to 90.89 G instructions, 1.1% for
``sustained_workload`` up to 5.3% for ``reset_csr``, whose cycles are mostly held), and
``reset_writes`` adds 2.09 G more, 4.7% in all. The same builds run one at a time, twice
each, took at least 21.3 s of CPU for the unchanged bench and 23.0 s for the new one with
``reset_writes`` (0.5 s).

In the netlist runs the side that is a netlist drops out. With the top's netlist the tile
checkers stay idle ("top side out"). With the tile's netlist the top's checker still runs (a)
on the tiles' stall pins (355 blocked edges in ``backpressure`` pad20) and checks the
conditions of ``reset_writes``.

With the binds in its bench, sign-off's design check failed::

    fail bench/inside: 6 places where the bench reaches inside the design: tb/atb_stall_check.sv:378 bind atb_stall, tb/atb_stall_check.sv:387 bind atb_dot_unit, tb/atb_stall_check.sv:394 bind atb_delay_line, tb/atb_stall_check.sv:400 bind atb_update_unit, tb/atb_stall_check.sv:406 bind atb_flush_reg and 1 more

Sign-off's bench may not reach inside the design, and every bind counts. So sign-off's bench
lists only tb/atb_stall_check_pkg.sv, where the checks then stay idle and report "top side
out, tiles 00000000", and the checks run in an own check of the same bench: ``make
stall-checks`` (tools/bench_checks.sh) builds the bench with tb/atb_stall_check.sv bound in
and runs every entry of design.json's plusargs in the simulator. A run passes only with BENCH
PASS, exit 0 and the summary "top side in, tiles 11111111". It runs in CI and in ``make
signoff``. Its 12 runs took 19 s on the working tree, four threads::

    pass test=backpressure,case=win40,seed=1: top side in, tiles 11111111, 144 register groups, 5312 blocked retire edges, at least 16306 held edges and 7680 pair loads in every tile
    pass test=reset_writes: top side in, tiles 11111111, 144 register groups, 8 blocked retire edges, at least 3804 held edges and 1045 pair loads in every tile
    PASS bench_checks: 12 runs with the stall and broadcast checks bound in

``make checks-selftest-stall`` applies the two patches that the checks were written against
to a copy of the RTL and runs the same check on it. Both fail, with the line of their check::

    stall_tile5_late
      FAIL bench_checks: 10 of 12 runs failed, 'tile stall inputs' in 5 runs
    pds_tile6_late
      FAIL bench_checks: 12 of 12 runs failed, 'pair registers loaded' in 12 runs
    PASS checks_selftest_stall: every patch failed as expected

The sign-off figures of the bench above (28 to 31 s) were taken with the binds in; without
them the sign-off bench carries only the package and the run ``reset_writes``.

Runs on faulty copies
---------------------

Each patch in tests/cases/faults was applied to a copy of the repository in a scratch folder.
The copies with the two patches that the checks were written against also ran the sign-off
bench (``--only design,bench``, where Verilator stops a run at its first error) and sign-off's
Verilator build by hand with a limit of 1,000 errors. All four ran in the simulator, which
reports every error. Counts are the simulator's, runs failed out of 12:

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 12 12 26

   * - patch
     - runs failed
     - (a) lines
     - (b) lines
     - (c) lines
     - runs that pass
   * - stall_tile5_late
     - 10
     - 277
     - 4,018
     - 0
     - ``lengths``, ``sustained_workload``
   * - pds_tile6_late
     - 12
     - 0
     - 0
     - 41,752
     - none
   * - stall_ignores_output
     - 5
     - 12,199
     - 1,132,764
     - 0
     - seven runs that never block the output
   * - pds_control_tile6
     - 12
     - 0
     - 0
     - 92,986
     - none

With Verilator the late stall fails 9 runs, since ``registers`` passes as well. In the
simulator's four states a register of tile 5's update pipeline that is still unknown at that
run's first stall takes a value at the held edge (not traced further). Lines from the
simulator:

::

    stall_tile5_late, backpressure pad20
      sanya_atb_tb.dut.u_stall.u_stall_check: tile stall inputs 11011111 two edges after m_ret_tready was taken low with a beat waiting (expected all ones, tile 7 first)
      sanya_atb_tb.dut.u_tile5.u_update.u_hold_check.g_pair_and_update_pipeline: pair_and_update_pipeline changed at a held edge (the stall register took 1 at the edge before)
    pds_tile6_late, registers (Verilator)
      sanya_atb_tb.dut.u_tile6.u_update.u_pds_check: pair registers loaded p 0000 ds 0000, the top's broadcast copy 1 held p 3f80 ds 0000 before the edge
    stall_ignores_output, backpressure pad20
      sanya_atb_tb.dut.u_stall.u_stall_check: stall register copies 000 after taking 1
      sanya_atb_tb.dut.u_stall.u_stall_check: stall register copies 000 two edges after m_ret_tready was taken low with a beat waiting (expected 111)
    pds_control_tile6, registers
      sanya_atb_tb.dut.u_tile6.u_update.u_pds_check: pair_valid 0 after an advancing edge, the top's broadcast copy 1 held 1 before it
      sanya_atb_tb.dut.u_tile6.u_update.u_pds_check: pair registers loaded skip 0 last 1 first 0, the top's broadcast copy 1 held skip 0 last 0 first 1 before the edge

With the copies blind to the blocked output, (a) and the check that the copies took the
register's input fail at the same edge, and (b) then fails in every tile at every edge that
the input would have held, since the tiles' checkers follow the input. Under the late stall
every one of the 12 kinds of group in (b) failed somewhere, from the dot unit's pipeline to
the flush register's values. The late stall does not trip (c), because
tile 5 loads the pair that the broadcast register still holds, hence the second patch. The
unchanged bench on the late-stall copy fails 3 of its 11 runs (``backpressure`` win40,
``arithmetic``, ``reset_csr``), all on retired data that differs from the model, and passes
the other 8.

Two checks of the bench itself were made to fail on a scratch copy of the bench: with the
wait for a cycle that writes both stores removed, ``reset_writes`` reports "the core reset did
not meet store writes under a set stall with the output blocked", and with tile 3's checker
left out of the tile list every run reports "stall checks bound into tiles 11110111 only".

Core reset during store writes
------------------------------

The crossing reasons for ``rst_core_n`` into the band store's and stager's SRAM pins and into
the clock-gate enables rest on a core reset that meets SRAM writes in flight under a set
stall, followed by a pass checked against the model. The top's checker now records, at the
assertion of ``rst_core_n``, the write enables (``ce_in`` and ``we_in``) of the four band
store and four stager SRAMs, the three stall copies, the top's enable and the blocked output,
and the bench prints them at each core reset. The reset takes effect through its
synchronizers' registers, so the checker still reads the cycle's values at the assertion.

``reset_core`` asserts the core reset seven times:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 10 20

   * - reset
     - band store writes
     - stager writes
     - stall
     - cause of the stall
   * - during a pass, 40 beats retired, write pending
     - none
     - none
     - 0
     -
   * - three with no pass running
     - none
     - none
     - 1
     - no pass
   * - short reset after START, even access count
     - V, half A
     - none
     - 1
     - wait for stream data
   * - short reset after START, odd access count
     - V, half A
     - dO, half B
     - 1
     - wait for stream data
   * - "retire output blocked"
     - none
     - none
     - 1
     - wait for stream data

So it meets both stores' writes under a set stall once, by the timing of its short resets
alone and without a check, and a checked pass (pad20) follows. Its last case waits for the
stall but not for the output to block: the stall it finds is the wait for data at the start
of the pass, and no beat has reached the output yet.

The new run ``reset_writes`` does this on purpose. Case arith_dot (three key blocks,
W = 1) retires key block 0 after its first block pair. The consumer stops at beat 20 of that
block while the feeders hold back key and query block 2, so the stall holds the block with
pairs of block pair (1, 1) in flight. After four blocked cycles the feeders go on, and their
words go to the band store and the stager at once, since a stalled block reads neither. The
bench picks a cycle in which both are written, from the beats it has sent, asserts the reset
in it for 9.7 ns and fails unless the checker saw both writes, all three stall copies set, the
top's enable closed and the output blocked. The same case then runs from START and must match
the model::

    core reset at 3066.185 ns: band store writes 0001, stager writes 0001, stall copies 111, top enable 0, output blocked 1
    case arith_dot: 3 block pairs, 1536 m_ret_ beats, CYCLES 5373, STALLS 1625

The run takes 9 us of simulated time. On a netlist of the top the checker is absent and the
run only drives the same sequence.

Not run or open
---------------

- The checks run in ``make stall-checks`` and not in sign-off's bench runs, whose design
  check bars a bench that reaches inside the design. In sign-off's runs of ``reset_writes``
  the conditions at the reset are therefore not checked; ``make stall-checks`` checks them.
- Coverage, mutants and sign-off's own gate-level runs were not run with the new bench before
  the release run. The netlist builds above were made by hand from the last sign-off's
  netlists.
- The bench now has 12 runs, the most that sign-off allows.
- A tile checker takes its tile's number from the instance path (``u_tile0`` to ``u_tile7``).
- The widths of a lane's registers are written out in the checker, since a parameter may not
  name a register inside the lane.
