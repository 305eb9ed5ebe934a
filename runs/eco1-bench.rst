Revision 1.1 bench: RETIRE_WAITS against the pins
=================================================

Revision 1.1 adds RETIRE_WAITS at 0x2C, the core cycles with BUSY set in which ``m_ret_tvalid``
is 1 and ``m_ret_tready`` is 0 at the pins. The condition of core cycle t is added at the edge
that ends cycle t+2, and BUSY stays 1 until the second cycle after the last beat's transfer, so
no wait of a pass is lost (Sanya-ATB interface, section Registers). The design review's finding
E1 is the trap in it: the stall's own ``out_blocked`` also reads 1 when a beat appears after a
cycle of ready low and transfers at once, so a counter fed from it counts waits that never
happened.

The testbench changes are in eco/tb.patch and apply after eco/rtl.patch. The model needed no
change, since the counter is checked against the pins and not against the model. Three checks
watch the register:

- The bench keeps its own count from the pins, with the two-cycle lag, cleared by a core reset
  and by the START of each new pass. It runs in sign-off's bench.
- A checker bound into the register block compares the counter with the pins at every edge. It
  runs in ``make stall-checks-eco1``, beside the stall and p/ds checks.
- A proof of the counter's rule on the register block alone covers saturation
  (``eco1-proof``).

What the bench counts
---------------------

At every core edge the bench samples the pins, delays the condition by two edges and adds it,
so its count is what RETIRE_WAITS must hold in the current cycle. BUSY is not modelled.
Outside a pass no beat is offered, and BUSY falls only after the last wait has reached the
counter, so every pin wait of a pass is counted. A read after DONE must equal the count
exactly. The register port's latency is not fixed, so a read during a pass must lie between
the counts at the request and at the acknowledge.

Sign-off allows twelve bench runs, and 1.0 already had twelve, so the new checks went into the
existing runs and design.json is unchanged. Every pass of every run now ends with the exact
comparison. The runs with new content:

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - run
     - new content
     - RETIRE_WAITS read (counted)
   * - ``registers``
     - RETIRE_WAITS reads 0 at reset (also at 0x2F) and after a write of all ones, and 0x30
       to 0xFC read 0 at reset and again after a pass that left every counter and ERROR
       nonzero. A len1 pass with the consumer holding ready low at beats 1, 100, 101 and 511
       (9, 1, 30 and 6 cycles) takes START while busy after 200 beats.
     - 40 (40) before START, 40 (40) after it, 46 (46) after the pass, then 0 (0) after the
       next START
   * - ``lengths``
     - Case len8 with a consumer that raises ready only in cycles in which ``m_ret_tvalid``
       is 1 (finding E1). Ready is low in every idle cycle, so each burst of the retire
       stream starts after a cycle of ready low.
     - 0 (0), with 256 beats offered after a cycle of ready low
   * - ``reset_core``
     - The pass with the retire output held from beat 10 now waits for 40 counted waits
       before the core reset, then reads RETIRE_WAITS in the first cycle after it.
     - 51 (40 to 78) before the reset, 0 (0) after it
   * - ``reset_csr``
     - After 300 beats with random ready, RETIRE_WAITS is read, the port reset pulses
       (9.4 ns), and it is read again in the first cycle after the reset.
     - 132 (128 to 132) before, 136 (136 to 137) after, 1305 (1305) after the pass
   * - ``backpressure`` win40, pad20
     - random ready, the exact comparison only
     - 5312 (5312), 355 (355)
   * - ``stall_boundary``
     - consumer holds in every key block, 850 cycles on the pass's last beat
     - 4900 (4900)

The other runs never hold ready low and read 0 (0) after each of their passes. Figures are
from sign-off's bench (Verilator) in the run folder below. The ``reset_core`` section used to
be satisfied by the stall that the block sets while it waits for its first K/V data, so that
in 1.0 its core reset met no blocked output (0 blocked retire edges in its stall-check
summary, 80 now).

Retire-wait checker
-------------------

tb/atb_stall_check.sv binds ``atb_retire_waits_check`` into ``atb_regs``. At each edge it
takes the previous count, adds the pin condition of three edges back if BUSY was 1, stops at
2^32-1, and expects 0 after a core reset or after an accepted START, which it sees as
``pass_start`` one edge later. It judges the lag to the cycle, which the bench cannot through
the register port. The stall-check summary of each run now ends with the steps and additions
it checked, and a run fails if the top's checker is bound in without it. ``make
stall-checks-eco1`` on the patched sources passed all twelve runs with the stall and p/ds
checks::

    pass test=lengths: top side in, tiles 11111111, 144 register groups, 0 blocked retire edges, at least 3428 held edges and 16384 pair loads in every tile, 70325 retire-wait counter steps with 0 additions
    pass test=reset_core: top side in, tiles 11111111, 144 register groups, 80 blocked retire edges, at least 14742 held edges and 1837 pair loads in every tile, 23041 retire-wait counter steps with 78 additions
    PASS bench_checks: 12 runs with the stall and broadcast checks bound in

In ``reset_core`` two of the 80 pin waits fell within two cycles of a core reset, which cleared
them before they reached the counter.

Saturation
----------

No bench run can reach 2^32-1, so the rule is proved instead. tb/atb_retire_waits_rule.sv is
bound into ``atb_regs`` for the proof alone and asserts, from any state of the register
block, with BUSY, the retire-wait bit, both resets and the handshake free: cleared after a
core reset or an accepted START, held at 2^32-1, and otherwise the previous count plus BUSY
and the bit of the cycle before. ``make eco1-proof`` runs it by k-induction in about a second::

    PASS eco1_proof: RETIRE_WAITS rule proved by induction (cleared, saturated, counted)

Faulty copies
-------------

``make eco1-faults`` applies each patch tests/cases/faults/eco1_*.patch to a fresh copy of the
patched sources, runs only the bench runs that the fault needs with the checkers bound in, or
the proof, or both, and passes only if every copy fails with its lines. It took 57 s with four
threads. Lines from its run:

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - fault
     - change
     - how it failed
   * - out_blocked
     - the bit taken from the stall's ``out_blocked``
     - ``lengths``: ``len8: RETIRE_WAITS 256 after the pass, counted 0 at the pins``, checker
       256 times
   * - lag_one
     - the bit reaches the counter one cycle after the pin cycle
     - checker only, 90 times in ``backpressure`` pad20: ``RETIRE_WAITS 1 after 0, expected 0``
   * - lag_three
     - a register on the wire
     - ``registers``: ``len1: RETIRE_WAITS 45 after the pass, counted 46``, ``stall_boundary``:
       4899 against 4900, checker, proof (counted)
   * - no_busy
     - counts without BUSY
     - proof only (counted)
   * - no_start_clear
     - not cleared by START
     - ``registers``: ``len1: RETIRE_WAITS 46 after the pass, counted 0``, checker, proof
       (cleared)
   * - start_busy_clear
     - cleared by START while busy too
     - ``registers``: ``after START while busy: RETIRE_WAITS reads 0, counted 40 to 40``,
       checker, proof (counted)
   * - port_reset_clear
     - cleared by the register-port reset
     - ``reset_csr``: ``first read after a register-port reset: RETIRE_WAITS reads 0, counted
       136 to 137``, checker 25 times, proof (counted)
   * - core_reset_kept
     - not cleared by a core reset
     - ``reset_core``: ``first read after a core reset during a pass: RETIRE_WAITS reads 79,
       counted 0 to 0``, checker 40 times, proof (cleared)
   * - no_saturation
     - wraps to 0 after 2^32-1
     - proof only (saturated)
   * - writable
     - a write loads RETIRE_WAITS
     - ``registers``: ``write to a read-only register: register 0x2c reads 0xffffffff``
   * - unmapped_alias
     - unmapped addresses read RETIRE_WAITS
     - ``registers``: ``unmapped address after a pass: register 0x30 reads 0x0000002e``

A one-cycle lag changes no figure at the pins: every wait still reaches the counter while BUSY
is 1, and a read during a pass cannot be placed to the cycle. Counting without BUSY changes
nothing either, since no beat waits at the pins while BUSY is 0, so that fault is equivalent
in the design and only the proof, with BUSY free, shows it. Sign-off's bench was also built in
Verilator on three copies: out_blocked and lag_three failed with the same lines as above, and
lag_one passed ``backpressure`` pad20, as expected.

Sign-off checks
---------------

On the patched design, each in a folder of its own under /var/cache/sanya-atb/tb-work:

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - check
     - result
     - folder
   * - design, bench
     - 14 of 14 and 16 of 16, every one of the 12 runs says BENCH PASS, block_pair_cycles 1024
     - signoff-bench-final
   * - coverage
     - lines 99.41% (1506 of 1515), branches 99.28% (691 of 696)
     - signoff-coverage
   * - mutants
     - 29 of 30 over all modules, 20 of 20 in control logic
     - signoff-mutants
   * - gatesim
     - 24 of 24, every run passes on the synthesized and the routed ECO netlist from three
       random starts and from all ones
     - signoff-gatesim
   * - lock
     - 1 of 1
     - signoff-lock

Coverage misses the same five branches as 1.0: the exact path's default state, one arm of its
exponent select, the partial-sum bank's second push, and the saturation of CYCLES and
SLOW_SLICES. The one surviving mutant is 1.0's, the test pin of the half-A retire clock gate
inverted, which changes no output (Mutants: better tests for the survivors). None of the 50
mutants fell in the new logic, so the faulty copies above stand in for mutants there.

Sign-off reported 44 s of simulation for the runs, over its aim of 40 s, on a machine loaded
with other builds. The simulated time is the steadier figure: 383 us over the twelve runs
against 1.0's 373 us (2.7% more), of which ``registers`` adds 7 us (its extra pass and two
scans of the unmapped addresses) and ``reset_core`` 3 us. CPU times of the two builds, run in
turns on the same machine, moved by up to 10% from one round to the next (38.4 s for 1.0 and
41.9 s for the new bench, averaged over two rounds).

Not checked
-----------

- The gate-level runs used the ECO's netlists as they stood during this work (1_synth.v with
  SHA-256 26bd9681..., 6_final.def 34a638b0...), not a released database.
- No read during a pass is checked to the cycle by the bench, only within the access window.
  The exact lag rests on the retire-wait checker, which sees the RTL only.
- Saturation is proved on the register block alone, not simulated.
