Mutants: better tests for the survivors
=======================================

Sign-off draws 30 mutants over all modules and 20 more in control logic at each level. The
first runs caught 25 of 30 at the top (83.3%) and 23 of 30 in the tile (76.7%), under the
85% bar. Each survivor got a test; none of the design changed.

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - all, after
     - control, before
     - control, after
   * - sanya_atb
     - 25/30
     - 29/30
     - 19/20
     - 20/20
   * - atb_tile
     - 23/30
     - 28/30
     - 15/20
     - 20/20

New tests:

- Case arith_window (13 blocks, W = 1): negative sums with their lowest bit at every place of
  the dot unit's window, ties broken by one bit at many depths, ties held in the last stage by
  an exact-path slice, exact-path slices of every kind, and update products against infinity
  and the ends of the range. It catches a propagate bit of the dot unit's magnitude adder and
  the tile's aligner and trailing-count mutants.
- Case arith_cancel (W = 3): accumulations that cancel to every depth in every update lane.
  It catches a leading-zero node of an update adder.
- The sustained workload now runs a 10-block pass, whose retire order ends on slot 5, so a
  stale retiring bit of that slot sends stray beats.
- Bench run ``reset_csr`` ends with a ``rst_csr_n`` pulse between two clock edges during an
  acknowledged read. In function mode ``csr_ack`` and ``csr_rdata`` must clear at the next
  edge and the raised request is taken again; under ``scan_mode`` the synchronizers are
  bypassed and the acknowledge must stand. This catches the reset synchronizer's scan bypass.
- Bench run ``starve`` moved to case win16 (16 blocks), which reuses every slot now that the
  sustained run is shorter.

Survivors left, each equivalent at the ports:

- Top, the test pin of the clock gate ``u_psum.u_half_a_gate`` inverted. The half-A retire
  gates only save power: a register that loads every cycle is sampled downstream only on the
  edge after a valid load. A proof by induction from reset, for any ``scan_en``, found the
  outputs equal; a harness with a wrong enable fails it.
- Tile, ``biased == 0`` stuck at 0 in lane 2's multiplier. The adder reads any input with an
  exponent field of 0 as zero, and a proof over all operands and addends found the adder's
  outputs equal.
- Tile, the exact path's state machine resetting into ACCUMULATE. Its stray run only rewrites
  stage-2 registers whose valid bit is 0, about 41 cycles after the tile's reset, and CLEAR
  then empties the accumulator. This one rests on that latency argument and was not proved.

The other two half-A retire gates save power in the same way, so a mutant drawn on them would
also survive. Coverage after the new tests: lines 99.4% and branches 99.3% at the top, 99.3%
and 99.1% in the tile. The bench's runs take about 25 s of simulation in sign-off (24.1 s of
CPU), over the 20 s aimed at; the rest is the required workloads, and shortening them further
would weaken a test.

B11
---

The whole sign-off of B11 (commit 1d386b3, runs/b11.rst) drew its mutants over the repaired
sources: 28 of 30 caught over all modules (93.3%) and 20 of 20 in control logic at the top.
One survivor is the clock gate's test pin above; the other is new:

- Top, ``core_rst_n`` stuck at 1 in ``core_hs_rst_n = core_rst_n & hold_sync_n & armed``
  (rtl/atb_resets.sv). The core side of the handshake then falls at the first ``clk_core``
  edge after a core reset asserts, when ``armed`` is cleared, instead of at the assertion. In
  that part of a cycle only the register block's ``access`` can differ. Every register that
  ``access`` enables and that the core reset clears is cleared at that same edge, since the
  synchronous reset comes first; ``ack_toggle`` may take the request's toggle at that edge and
  is cleared at the next, while the port side has been held in reset since the assertion and
  leaves it only on the fourth ``clk_csr`` edge after both resets are high, by which time the
  acknowledge synchronizer shows 0 again. After that edge both designs hold the same state, and
  release happens alike, since ``armed`` is then 0 in both. No port can show the difference,
  so no test is written for it; this rests on the argument above and was not proved.

B12
---

The whole sign-off of B12 (commit 788c220, runs/b12.rst) drew its mutants over the sources
with the held-request mend: 28 of 30 caught over all modules (93.3%) and 20 of 20 in control
logic at the top. The two survivors are B11's: the test pin of ``u_psum.u_half_a_gate``
inverted, proved equivalent at the ports above, and ``core_rst_n`` stuck at 1 in
``core_hs_rst_n``, which rests on the argument above. One mutant was drawn in the new
registers of the port, ``u_reg_port.hs_rst_n_q`` inverted, and bench run ``reset_writes``
caught it. The tile's run gave 28 of 30 and 20 of 20, with the two tile survivors above.
