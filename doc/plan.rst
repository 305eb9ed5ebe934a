Sanya-ATB specification
=======================

Sanya-ATB computes dK and dV of causal sliding-window attention for one head of dimension 64.
It is a hard macro in ASAP7 at 960 MHz (1.0416 ns), placed once in each of the chip's 64
compute cores. dQ is computed elsewhere. The block holds eight hardened tiles (``atb_tile``,
instances ``u_tile0`` to ``u_tile7``) and a top level (``sanya_atb``) with 16 SRAMs.

This document is the specification: work order, arithmetic, pipeline, memories, clocks and
resets, floorplan. What is seen at the ports and registers is in the interface specification
(doc/interface.rst).

Work order
----------

A sequence has N tokens (register ``SEQ_LEN``) in NB = ceil(N/16) blocks of 16 rows. Query block
i holds tokens 16i to 16i+15, and so does key block j. A pass p (register ``PASS``) pairs query
block i with the key blocks of its band, i-8p-7 to i-8p. Longer windows run as further passes,
each seeded with the previous pass's retired dK and dV.

The window length W in tokens (register ``WINDOW``, reset value 128) bounds the pairs:

- A pair of query token q and key token k is masked when k > q, q >= N, k >= N, or
  q - k >= W. A masked pair gives p = ds = +0 and the update units skip it, so padding rows
  (even NaN patterns) never reach dK or dV.
- A block pair (i, j) is skipped, and costs no cycles, when j < 0 or when every pair in it is at
  a distance of W or more, that is when i - j > Dmax with Dmax = floor((W + 14) / 16).
- So pass p has work when 8p < NB and 8p <= Dmax. It then takes query blocks 8p to NB-1 and
  key blocks 0 to NB-1-8p, each exactly once, in order. A pass without work completes at once,
  with no stream transfer.

For query block i the key blocks are taken oldest first, from jlo = max(0, i-8p-7, i-Dmax) to
jhi = i-8p. Inside each block pair the loop is key row outer (c = 0 to 15) and query row inner
(r = 0 to 15). Key block j is last used by query block ilast(j) = min(NB-1, j+8p+7, j+Dmax),
and is retired after its last block pair. A pass retires exactly the key blocks that it takes.

With W = 128, pass 0 covers the eight-block band without masking beyond the diagonal, and a
query token sees 113 to 128 keys. A token-exact 128-key window runs pass 1 as well, which
computes only the pairs of block i-8 that lie inside the window (one block pair a query block).

dK leaves without the 1/sqrt(64) factor, and seeds come in the same form.

Throughput
----------

One query-key pair takes PAIR_CYCLES = 16 / ELEMS_PER_CYCLE cycles, four at the planned
``ELEMS_PER_CYCLE`` = 4: a block pair takes 1,024 cycles and a query block with eight key
blocks 8,192. Key-row, key-block and query-block boundaries cost no cycles, because the next k
and v row, the next Q and dO block and the next L and D are loaded ahead. In steady state each
stream is under 10% busy: 768 K/V beats, 264 Q/dO beats and 512 retire beats per query block.

The figure ``block_pair_cycles`` is the cycles per block pair over query blocks 8 to 15 of a
16-block sequence in pass 0, feeder and consumer always ready, rounded up. Its limit is 1,054
(1,024 plus 3%).

Arithmetic
----------

Formats and rounding
~~~~~~~~~~~~~~~~~~~~

- BF16: sign, 8-bit exponent (bias 127), 7-bit fraction. FP32: sign, 8-bit exponent, 23-bit
  fraction.
- Every input operand with exponent field 0 (zero or subnormal) is read as zero.
- A result is the exact value rounded to the target significand (24 bits for FP32, 8 for BF16)
  to nearest, ties to even, with an unbounded exponent. If the rounded magnitude is below
  2^-126 the result is +0. If it is 2^128 or more the result is infinity with the sign of the
  exact value.
- Every zero result is +0, whatever the signs of the operands.
- Every NaN result is the canonical NaN, FP32 0x7FC00000 and BF16 0x7FC0. A NaN operand,
  inf - inf and 0 * inf give NaN. Infinity plus a finite value is that infinity.

Operations
~~~~~~~~~~

- The product of two BF16 values is exact (16-bit significand). Inside the dot unit it is never
  rounded. In the update unit it is rounded to FP32 by the rules above, which is exact unless
  the product leaves the FP32 range.
- An FP32 add is the exact sum rounded once. Subtraction adds the negated operand.
- Slice sum: a tile's S (or dP) slice is the exact sum of its eight exact products, rounded once
  to FP32. A NaN product, or products of both infinities, give NaN. Otherwise an infinite
  product gives that infinity.
- Partial tree: S = ((s0 + s1) + (s2 + s3)) + ((s4 + s5) + (s6 + s7)), where st is tile t's
  slice, each + an FP32 add. The same tree forms dP.
- x = (c * S) - L. The product c * S is an FP32 multiply (exact product, one rounding), then an
  FP32 add.
- p = exp2(x), a BF16 value, by the table below.
- t = dP - D (FP32 add), and ds is the exact product p * t rounded once to BF16.
- A masked pair gives p = ds = +0, and the update units skip it.
- Update: for the current key row's eight head elements e of the tile,
  dV[e] = dV[e] + fp32(p * dO[e]) and dK[e] = dK[e] + fp32(ds * q[e]) (FP32 adds), in query
  order. The accumulators start from +0 at each key row of each block pair.
- Partial-sum buffer: part = part + flush (FP32 add), once for every key row of every block
  pair, even when all of its pairs were masked (the flush is then +0). A seed therefore leaves
  through at least one addition: a subnormal or -0 seed retires as +0, and a NaN as the
  canonical NaN.

exp2
~~~~

The input x is FP32 and the result BF16.

1. NaN gives NaN, +inf gives +inf and -inf gives +0.
2. X = floor(x * 2^16) as an integer, n = floor(X / 2^16), f = X mod 2^16 (0 to 65535). If
   n >= 128 the result is +inf, and if n < -127 it is +0.
3. k = f >> 10 (six bits) and d = f & 1023 (ten bits).
4. y = A[k] + floor(B[k] * d / 2^10) + floor(C[k] * d * d / 2^20). y lies in [2^20, 2^21).
5. The result is y * 2^(n - 20) rounded to BF16 by the rules above: y is rounded to its top 8
   bits, ties to even, a carry out of the rounding doubles the value, and the +0 and infinity
   rules apply.

With r = ln 2 / 64 and each coefficient rounded to the nearest integer, for k = 0 to 63:

- A[k] = round(2^(k/64) * 2^20)
- B[k] = round(2^(k/64) * r * 2^20)
- C[k] = round(2^(k/64) * r^2 / 2 * 2^20)

model/exp2_table.py computes the table, writes rtl/atb_exp2_table.sv and doc/exp2_table.rst,
and the model imports the same function. The scale c is an FP32 register, reset to 0x3E38AA3B
(log2(e)/8 rounded to FP32), so that c * S - L is the base-2 exponent of softmax with the
1/sqrt(64) scale.

Partition
---------

Tile (``atb_tile``), eight copies, tile t owning head elements 8t to 8t+7:

- Dot unit: ELEMS_PER_CYCLE exact BF16 multipliers. In the first half of a pair it forms the S
  slice from q and the active k row, in the second half the dP slice from dO and the active v
  row. The eight products are aligned to the largest in an 80-bit window, summed in a carry-save
  tree, added, normalized and rounded once. The sum is exact whenever the exponent sums ea + eb of
  the slice's nonzero products differ by at most 64, since every product then lies inside the
  window. Otherwise, for a slice whose products are all finite, the tile raises ``part_hold``,
  which holds the whole block, sums the products on a serial long accumulator (17 words of 32
  bits with a carry counter each), and releases the hold after 40 cycles with the exact result in
  place. Such slices need an exponent spread beyond 64 binades and do not occur in ordinary data.
  The register ``SLOW_SLICES`` counts them, masked pairs included. A slice sum leaves the tile 7
  advancing cycles after the last beat of its half, and stays on the port while the block is
  held.
- Update unit: ELEMS_PER_CYCLE fused multiply-add lanes holding the current key row's eight dK
  and eight dV accumulators. Each accumulator is revisited every PAIR_CYCLES cycles. A masked
  pair runs its update beats with the product forced to +0, which leaves every accumulator as it
  was, since no accumulator ever holds -0.
- Delay line for the q and dO slices, which covers the round trip to the softmax-gradient unit.
- Flush register, which drains the finished key row to the partial-sum buffer while the next
  row accumulates.

Top (``sanya_atb``):

- Stream input: routes each K, V, Q and dO beat by half (head elements 0-31 to half A, 32-63 to
  half B), and each seed beat to its partial-sum bank by beat number, and writes the SRAMs. It
  sets each block's complete flag when the block's last word is written. It is never held by
  the stall, only by buffers that are not yet free.
- Query stager: for each half a Q and a dO SRAM holding the current and next query block, and
  the L and D registers of both blocks.
- Band store: for each half a K and a V SRAM of 128 rows (eight key blocks in slots j mod 8).
- Sequencer: pair order, masking, k and v loads, markers to the tiles, stall checks.
- Softmax-gradient unit: partial tree, exp2, ds, masking, and the p and ds broadcast register.
- Circular partial-sum buffer: four banks, each a dK and a dV SRAM serving tiles 2b and 2b+1,
  with one FP32 adder, which adds the flushes by read-modify-write, retires the oldest key block
  and writes the seeds of the next.
- Retire output: a four-entry skid buffer at the south-edge pins.
- Stall register, register block with its clock-domain crossing, reset synchronizers.

Tile ports
----------

All tile inputs but ``stall`` and ``flush_pop`` are driven by top registers and captured by tile
input registers, one cycle after the top register loads. ``stall`` goes straight to the tile's
clock-gate and pipeline enables. E is ELEMS_PER_CYCLE.

========================  =====  ===========================================================
port                      dir    meaning
========================  =====  ===========================================================
clk_core                  in     core clock
rst_core_n                in     synchronous reset, active low, from the top's reset tree
stall                     in     1: every pipeline register and clock-gate enable holds
qd_data[16E-1:0]          in     Q or dO elements of this beat, element m at [16m+15:16m]
ctl_valid                 in     a beat of a pair (masked pairs included)
ctl_beat[2:0]             in     beat index in the pair, 0 to PAIR_CYCLES-1; the first half
                                 carries q, the second dO
ctl_row_first             in     with beat 0: first pair of a key row, the loaded k and v rows
                                 become active
kv_data[127:0]            in     a k or v row, element e at [16e+15:16e]
kv_load_k, kv_load_v      in     load kv_data into the next k (or v) row register
pds_valid                 in     p and ds of the oldest pair in the delay line
pds_skip                  in     masked pair: no update
pds_first                 in     first pair of a key row: accumulators start from +0
pds_last                  in     last pair of a key row: the accumulators move to the flush
                                 register after this update
pds_p[15:0], pds_ds[15:0] in     BF16 p and ds
part_valid                out    a slice sum is on part_data
part_is_dp                out    0: S slice, 1: dP slice
part_data[31:0]           out    FP32 slice sum
part_hold                 out    exact path busy: hold the block
flush_valid               out    the flush register holds a key row not yet drained
flush_data[31:0]          out    the next value: dK[0] to dK[7], then dV[0] to dV[7]
flush_pop                 in     take flush_data (any cycle, stalled or not)
scan_en                   in     scan shift enable, test enable of the clock gates
scan_in[3:0]              in     scan chains
scan_out[3:0]             out    scan chains
========================  =====  ===========================================================

Hold timing: ``part_hold`` high after edge n sets the stall register at edge n+1, so the
pipelines in the top and the tiles do not load at edge n+2. ``part_hold`` falls after the exact
result is in place.

The next k and v row registers load from ``kv_load_k`` and ``kv_load_v`` free of the stall, so
a load is never lost. A row is loaded at least one cycle after the previous ``ctl_row_first`` beat
and before the next; ``kv_data`` is held while the top is stalled. ``ELEMS_PER_CYCLE`` may be 2
or 4, since each half of a pair needs at least two beats. ``pds_valid`` comes in pair order, at most one per PAIR_CYCLES cycles. A flush register is
drained within 48 cycles, before the next key row ends.

Pipeline and stall
------------------

Every compute stage in the top and the tiles holds while the stall register is set. One stall
register, replicated beside the softmax-gradient unit, drives every tile's ``stall`` port and
the top's own pipeline enables. It resets to 1 and is 1 while no pass runs. It is set for the
next cycle when any of these holds:

- the retire output is blocked: ``m_ret_tvalid`` is 1 and the registered copy of
  ``m_ret_tready`` is 0;
- the sequencer is two cycles or less from a read whose data is not complete: the first Q read
  of a query block, the k and v load of a key row, or the first flush of a key block into a
  partial-sum slot that is not yet seeded;
- a tile's ``part_hold`` is 1;
- the pass is not running.

With ``m_ret_tready`` falling before edge n, the ready register takes it at n, the stall register
sets at n+1 and the block holds from n+2, within the required three cycles. The skid buffer
takes the beats in flight.

The logic that must clear the stall runs free of it: the stream inputs and their SRAM writes,
the retire readout with its skid buffer and ready register, the partial-sum banks (flush
read-modify-write, retire and seed accesses), the stall logic and the register block.

An SRAM read whose consumer is stalled must not lose its data, since the SRAM drives X after
the read cycle. Its data goes to the stage register when the stall is low, and otherwise to a
shadow register, from which the stage register loads when the stall clears.

Buffers and their order
-----------------------

Each buffer has a complete flag. The stream input writes a block only into a buffer whose flag
is clear, and sets the flag with the block's last word. The consumer clears it at its last use:

- Query stager buffer (i mod 2), L and D included: cleared by the softmax-gradient unit's last
  use of query block i (its last pair), not by the stager's last read.
- Band store slot (j mod 8): cleared after the last K and V read of key block j.
- Partial-sum slot (j mod 8): seeded flag set by the last seed word of block j, cleared after
  the last retire read of block j. A slot holding a block that is not yet fully retired is never
  written, so new seeds cannot overwrite unretired dK and dV, within a pass or across passes.

A pass starts only when the previous one has retired every block, and the streams take beats
only while a pass runs.

Memories
--------

All sixteen SRAMs are single-port with read data valid only in the cycle after the read.

======================  ================  =====  ==========================================
use                     macro             count  word
======================  ================  =====  ==========================================
K, V band store         fakeram7_256x256  4      slot(3), row(4), part(1): 16 elements
dK, dV partials         fakeram7_256x256  8      slot(3), row(4), tile(1): 8 FP32
Q, dO stager            fakeram7_64x256   4      buffer(1), row(4), part(1): 4 tiles x 4
======================  ================  =====  ==========================================

- Band store word (slot s, key row c, part h) of half A holds head elements 16h to 16h+15 of
  the K (or V) row, that is tiles 2h and 2h+1; half B adds 32.
- Stager word (buffer b, query row r, part h) of half A holds, for each of tiles 0 to 3, the
  elements 8t+4h to 8t+4h+3, tile t in bits [64t+63:64t]. A Q read in beat h gives every tile of
  the half its 64-bit beat.
- Partial-sum word (slot s, key row c, tile bit u) of bank b holds the eight FP32 dK (or dV)
  values of tile 2b+u, element e in bits [32e+31:32e].

The kit ships no model for fakeram7_64x256, so the project has one with the read behaviour of the
kit's 256x256 model.

Clocks and resets
-----------------

``clk_core`` (960 MHz) clocks everything but the register port's logic. ``clk_csr`` (200 MHz)
clocks only that logic at the west edge. The two are asynchronous.

Resets are active low and asynchronous at the port. Each is synchronized in its own domain and
is synchronous inside. While the synchronized core reset is active every clock-gate enable is
forced on, so that the synchronous reset reaches gated registers even when the stall is set.

Register accesses cross by toggles: a four-phase request at the port toggles a request flag,
which is synchronized into the core, where the access is performed and an acknowledge flag
toggles back with the read data held. Each reset is also brought into the other domain by a
synchronizer that asserts at once and releases on the other clock. The handshake of both domains
is held clear while either reset is active in that domain's view, so a core reset of any length,
even shorter than a ``clk_csr`` period, clears both sides and no stale toggle can complete or
repeat an access.

- Core reset alone: the pass is abandoned, every buffer and slot is empty, the registers take
  their reset values, the streams hold ``tready`` and ``tvalid`` low, and ``csr_ack`` stays low.
  A register request pending across the core reset is performed after the reset ends.
- Register-port reset alone: the port's side of the handshake is cleared and ``csr_ack`` is low.
  The core keeps its registers and any running pass. An access that the core had taken and
  not yet acknowledged is not acknowledged; ``csr_req`` high after the reset is a new request.

Scan
----

Full scan with four chains a tile, four core chains and one ``clk_csr`` chain at the top, each
chain within one clock domain: ``scan_in[4t+3:4t]`` and ``scan_out[4t+3:4t]`` for tile t,
indices 32 to 35 for the top's core chains and 36 for the ``clk_csr`` chain. Clock gates are
ICG cells behind a wrapper, with their test enable on ``scan_en``. Reset synchronizers are
bypassed under ``scan_mode``. In the RTL the scan outputs are tied low until the chains are
stitched after placement.
