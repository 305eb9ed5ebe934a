Sanya-ATB specification
=======================

Sanya-ATB computes dK and dV of causal sliding-window attention for one head of dimension 64.
It is a hard macro in ASAP7 at 960 MHz (1.0416 ns at SS, 0.63 V, 100 C), placed once in each
of the chip's 64 compute cores. dQ is computed elsewhere. The block holds eight hardened tiles
(``atb_tile``, instances ``u_tile0`` to ``u_tile7``) and a top level (``sanya_atb``) with 16
SRAMs. What is seen at the ports and registers is specified in the interface document
(Sanya-ATB interface).

Work order
----------

A sequence has N tokens (register ``SEQ_LEN``) in NB = ceil(N/16) blocks of 16 rows. Query block
i holds tokens 16i to 16i+15, and so does key block j. Pass p (register ``PASS``) pairs query
block i with the key blocks of its band, i-8p-7 to i-8p. Longer windows run as further passes,
each seeded with the previous pass's retired dK and dV.

The window length W in tokens (register ``WINDOW``, reset value 128) bounds the pairs:

- A pair of query token q and key token k is masked when k > q, q >= N, k >= N, or
  q - k >= W. A masked pair gives p = ds = +0 and the update units skip it, so padding rows
  and their L and D are don't care, even as NaN patterns.
- A block pair (i, j) is skipped, and costs no cycles, when j < 0 or when every pair in it is
  at a distance of W or more, that is when i - j > Dmax with Dmax = floor((W + 14) / 16).
- Pass p has work when 8p < NB and 8p <= Dmax. It then takes query blocks 8p to NB-1 and key
  blocks 0 to NB-1-8p, each exactly once and in order. A pass without work ends five cycles
  after BUSY rises (CYCLES reads 5), with no stream transfer. N = 0 is a pass without work.
- W = 0 is legal. Dmax is then 0, the pass runs the diagonal block pairs with every pair
  masked, and each seed retires through additions of +0.

For query block i the key blocks are taken oldest first, from jlo = max(0, i-8p-7, i-Dmax) to
jhi = i-8p. Inside a block pair the loop is key row outer (c = 0 to 15) and query row inner
(r = 0 to 15). Key block j is last used by query block ilast(j) = min(NB-1, j+8p+7, j+Dmax)
and is retired after that block pair. A pass retires exactly the key blocks that it takes.

With W = 128, pass 0 covers the eight-block band, and a query token sees 113 to 128 keys. A
token-exact 128-key window runs pass 1 as well, which computes only the pairs of block i-8 that
lie inside the window (one block pair a query block).

dK leaves without the 1/sqrt(64) factor, and seeds come in the same form.

Arithmetic
----------

Formats and rounding
~~~~~~~~~~~~~~~~~~~~

- BF16 is sign, 8-bit exponent (bias 127) and 7-bit fraction. FP32 is sign, 8-bit exponent
  and 23-bit fraction.
- Every input operand with exponent field 0 (zero or subnormal) is read as +0. This holds for
  the BF16 operands and for the FP32 inputs L, D, ``SCALE`` and the seeds.
- A result is the exact value rounded to the target significand (24 bits for FP32, 8 for
  BF16) to nearest, ties to even, with an unbounded exponent. If the rounded magnitude is below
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
- An FP32 add is the exact sum rounded once. Subtraction adds the operand with its sign
  inverted.
- Slice sum: a tile's S (or dP) slice is the exact sum of its eight exact products, rounded once
  to FP32. A NaN product, or products of both infinities, give NaN. Otherwise an infinite
  product gives that infinity, whatever the finite products sum to.
- Partial tree: S = ((s0 + s1) + (s2 + s3)) + ((s4 + s5) + (s6 + s7)), where st is tile t's
  slice and each + is an FP32 add. The same tree forms dP.
- x = (c * S) - L. The product c * S is an FP32 multiply (exact product, one rounding),
  followed by an FP32 add.
- p = exp2(x), a BF16 value (below).
- t = dP - D (FP32 add), and ds is the exact product p * t rounded once to BF16. p = inf with
  t = 0, and p = 0 with t = inf, give NaN.
- A masked pair gives p = ds = +0 and skips the update. An unmasked pair always updates, so an
  unmasked p = 0 with an infinite dO element puts NaN into dV.
- Update: for the current key row's eight head elements e of the tile,
  dV[e] = dV[e] + fp32(p * dO[e]) and dK[e] = dK[e] + fp32(ds * q[e]) (FP32 adds), in query
  order. The accumulators start from +0 at each key row of each block pair.
- Partial-sum buffer: part = part + flush (FP32 add), once for every key row of every block
  pair, even when all of its pairs were masked (the flush is then +0). A seed therefore leaves
  through at least one addition: a subnormal or -0 seed retires as +0, and a NaN as the
  canonical NaN.

Dot unit window and exact path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice sum above is exact by definition. We reach it in two ways:

- Fast path. The eight products are aligned to the largest in an 80-bit window (at least 78
  bits below the largest product's leading bit), summed in carry-save form into 84 bits
  (window, three carry bits and the sign), added, normalized and rounded once. This is exact
  whenever the exponent sums ea + eb of the slice's nonzero products lie within 64 of the
  largest, because every product bit then falls inside the window.
- Exact path. A slice with a nonzero product more than 64 exponent steps below the largest (64
  itself stays on the fast path) goes to a serial accumulator of 17 words of 32 bits, each word
  with a 6-bit signed carry counter. The tile raises ``part_hold`` for 40 cycles, which holds
  the whole block: 17 of accumulation (product k is placed in step 2k and its two words are
  added in the next two steps), 19 of carry resolution, 3 of extraction and 1 to hand over the
  result. The path returns the leading 64 bits of the exact magnitude, a sticky bit, the sign
  and the index of the leading word, which are written into the fast path's second stage.
  The fast path's own add, normalize and round stages then produce the slice sum, so the
  rounding logic exists once and the latency stays 7 cycles.
- A slice that contains a NaN product or an infinite product never takes the exact path,
  because the special value decides the result.

Register ``SLOW_SLICES`` counts the slices that took the exact path. These are the finite slices
in which the exponent sums of two nonzero products differ by more than 64, masked pairs of
computed block pairs included. They need an exponent spread beyond 64 binades and do not occur
in ordinary data.

The FP32 adders use a Kogge-Stone prefix adder for the significand ("Exploiting Parallel Prefix
Adders in the Approximate Adders for Low-Power SAD Metric", section II.C). Every FP32 adder in
the design has two register stages, one after the significand add and one on the output. The
c * S multiplier has two, and the ds product one, which rounds straight into the broadcast
register.

exp2
~~~~

The input x is FP32 and the result BF16.

1. NaN gives NaN, +inf gives +inf and -inf gives +0. Any other x of magnitude 128 or more is
   decided by its sign (+inf or +0), which is the result that step 2 would give.
2. X = floor(x * 2^16) as an integer, n = floor(X / 2^16), f = X mod 2^16 (0 to 65535). If
   n >= 128 the result is +inf, and if n < -127 it is +0.
3. k = f >> 10 (six bits) and d = f & 1023 (ten bits).
4. y = A[k] + floor(B[k] * d / 2^10) + floor(C[k] * d * d / 2^20). y lies in [2^20, 2^21)
   for every f.
5. The result is y * 2^(n - 20) rounded to BF16: y is rounded to its top 8 bits, ties to even,
   and a carry out of the rounding doubles the value. The +0 and infinity rules of the formats
   apply after the rounding, so x just below -126 (n = -127, f near 65535) gives 2^-126, and
   x = 127 + 65535/65536 gives +inf through the rounding carry.

With r = ln 2 / 64 and each coefficient rounded to the nearest integer, for k = 0 to 63:

- A[k] = round(2^(k/64) * 2^20)
- B[k] = round(2^(k/64) * r * 2^20)
- C[k] = round(2^(k/64) * r^2 / 2 * 2^20)

The 64 entries are listed in the generated document "exp2 coefficients". The RTL table, that
listing and the model's copy come from one function, so the three cannot differ. A[k] takes 21 bits, B[k] 15 and C[k] 7.

The scale c is an FP32 register (``SCALE``), reset to 0x3E38AA3B (log2(e)/8 rounded to FP32),
so that c * S - L is the base-2 exponent of softmax with the 1/sqrt(64) scale.

Partition
---------

Tile (``atb_tile``), eight copies, tile t owning head elements 8t to 8t+7. E below is
``ELEMS_PER_CYCLE`` (4 planned, 2 allowed, since each half of a pair needs at least two beats).

- Dot unit: E exact BF16 multipliers. In the first half of a pair it forms the S slice from q
  and the active k row, in the second half the dP slice from dO and the active v row. The
  exponent sums are registered with the operands, so the half's largest exponent and the shift
  distances are known by the end of the last beat's multiply stage. Four aligners serve two
  rounds: slots 0 to 3 in the cycle after the last beat's products, slots 4 to 7 in the next,
  added to the first round's sum and carry in a six-row carry-save tree of three levels.
  Carry-propagate add, magnitude and leading-zero count, normalize, round and pack follow. A
  window check on the half's exponents sends a slice to the exact path beside it. An S or dP
  slice sum leaves 7 cycles after its half's last beat.
- Update unit: E fused multiply-add lanes holding the current key row's eight dK and eight dV
  accumulators. Each accumulator is revisited every PAIR_CYCLES cycles and is read a cycle
  ahead of its adder, which needs PAIR_CYCLES >= 4. A masked pair runs its update beats with the
  product forced to +0, which leaves every accumulator as it was, since no accumulator ever
  holds -0.
- Delay line: the q and dO beats of each pair, held from the dot unit's input until the pair's
  p and ds arrive.
- Flush register: the finished key row, drained one value a pop to the partial-sum buffer while
  the next row accumulates.

Top (``sanya_atb``):

- Stream input: routes each K, V, Q and dO beat by half (head elements 0-31 to half A, 32-63 to
  half B) and each seed beat to its partial-sum bank by beat number, and writes the SRAMs. It
  sets a buffer's complete flag after the block's last word is written. It is never held by the
  stall, only by buffers that are not yet free. Its registered ``tready`` is formed for every
  outcome of the cycle's handshake, so the late ``tvalid`` only selects among them.
- Query stager: for each half a Q and a dO SRAM holding the current and next query block, the L
  and D registers of both blocks, and the beat registers that drive the tiles.
- Band store: for each half a K and a V SRAM of 128 rows (eight key blocks in slots j mod 8),
  and one 256-bit row register that drives the half's tiles. Each tile takes its 128 bits
  with its own ``kv_load_k`` and ``kv_load_v`` strobes.
- Sequencer: pass setup, pair order, masking, store reads, markers to the tiles, k and v loads,
  buffer checks and releases.
- Softmax-gradient unit: the partial tree on four time-shared FP32 adders, c * S, exp2, ds,
  masking, and the p and ds broadcast register.
- Circular partial-sum buffer: four banks, bank b a dK and a dV SRAM serving tiles 2b and 2b+1
  with one FP32 adder. It adds the flushes by read-modify-write, retires the oldest key block
  and writes the seeds of the next.
- Retire output: an eight-entry skid buffer (four words) behind an output register at the
  south-edge pins, with its own reset synchronizer.
- Stall register and its replicas, the register block with its clock-domain crossing, and the
  reset synchronizers.

Tile ports
----------

All tile inputs but ``stall``, ``kv_load_k``, ``kv_load_v`` and ``flush_pop`` are driven by top
registers and captured by tile input registers one cycle after the top register loads.
``stall`` goes straight to the tile's clock-gate and pipeline enables.

==========================  =====  ==============================================================
port                        dir    meaning
==========================  =====  ==============================================================
clk_core                    in     core clock
rst_core_n                  in     synchronous reset, active low, registered once in the tile
stall                       in     1: every pipeline register and clock-gate enable holds
qd_data[16E-1:0]            in     q or dO elements of this beat, element m at [16m+15:16m].
                                   Beat b of each half carries the tile's elements E*b to
                                   E*b+E-1.
ctl_valid                   in     a beat of a pair (masked pairs included)
ctl_beat[2:0]               in     beat index in the pair, 0 to PAIR_CYCLES-1 (the first half
                                   carries q, the second dO)
ctl_row_first               in     with beat 0 of a key row's first pair: the loaded k and v
                                   rows become active
kv_data[127:0]              in     a k or v row, element e at [16e+15:16e]
kv_load_k, kv_load_v        in     load kv_data into the next k (or v) row register
pds_valid                   in     p and ds of the oldest pair in the delay line
pds_skip                    in     masked pair, no update
pds_first                   in     first pair of a key row, accumulators start from +0
pds_last                    in     last pair of a key row, the row moves to the flush register
pds_p[15:0], pds_ds[15:0]   in     BF16 p and ds
part_valid                  out    a slice sum is on part_data
part_is_dp                  out    0 for an S slice, 1 for a dP slice
part_data[31:0]             out    FP32 slice sum
part_hold                   out    exact path busy, hold the block
flush_valid                 out    the flush register holds a key row not yet drained
flush_data[31:0]            out    the next value, dK[0] to dK[7] and then dV[0] to dV[7]
flush_pop                   in     take flush_data (any cycle, stalled or not)
scan_en                     in     scan shift enable, test enable of the clock gates
scan_in[3:0]                in     scan chains
scan_out[3:0]               out    scan chains
==========================  =====  ==============================================================

Rules at the tile boundary:

- The next k and v row registers load on ``kv_load_k`` and ``kv_load_v`` free of the stall, so a
  load is never lost. ``kv_data`` is held while the top is stalled, so a load seen twice writes
  the same row. A row is loaded at least one cycle after the previous ``ctl_row_first`` beat
  and before the next.
- The active rows load when ``ctl_valid`` and ``ctl_row_first`` are at the port and the stall is
  clear.
- ``pds_valid`` comes in pair order, one cycle per pair and at least PAIR_CYCLES advancing
  cycles apart, and every ``pds_valid`` takes one delay-line entry. The ``pds_`` values are
  loaded only with ``pds_valid`` and held for the whole update.
- ``part_valid`` and ``part_data`` stay on the port while the block is held. The top takes a
  partial only in an advancing cycle.
- ``flush_valid`` rises once all 16 values are loaded, and a pop while it is low is ignored. The
  register must be empty before the next row's values load, 60 advancing cycles after
  ``flush_valid`` rises (see Pipeline).

Pipeline
--------

A pair takes PAIR_CYCLES = 16 / E cycles, four at E = 4. The sequencer issues one beat a cycle
through three registers: the read stage, from which the store reads leave, the data stage,
during which the read data arrives, and the tile stage, the top registers that drive the tile
pins. Every stage moves only in advancing cycles (stall clear). Key-row, key-block and
query-block boundaries cost no cycles, because the next k and v row, the next Q and dO block and
the next L and D are loaded ahead.

A pair's L and D are picked from the stager's registers as its beat 0 leaves the read stage,
after the flag check. Its mask comes from limits of the block pair (query rows and key rows
before N, and the distance limit W - 16(i - j)) clipped to the range -16 to 16, which keeps
the mask exact. The limits of the next block pair are formed in two register stages while the
current one runs.

Latencies
~~~~~~~~~

Cycle 0 is the cycle in which the read stage issues the stager read of a pair's beat 0. Every
count is in advancing cycles. The figures are those of the RTL at E = 4, read from a
simulation of the top testbench without stalls.

======  ===========================================================================
cycle   event
======  ===========================================================================
0-3     stager reads of beats 0 to 3 (Q part 0, Q part 1, dO part 0, dO part 1)
1       read data of beat 0, and the pair (L, D, mask, tag) enters the softmax
        unit's queue
2       beat 0 and its markers on the tile pins
3-6     beats 0 to 3 in the tile's beat register
11      S slice sum on ``part_data``, 7 cycles after the S half's last beat
12      S partials in the softmax unit's input registers (the unit's cycle 0)
13      dP slice sum on ``part_data``
31      p and ds in the broadcast register with ``pds_valid``, 20 cycles after the S
        partials reach the unit's inputs and 18 after dP
32      p and ds in the tile's pair register, and the flush target of a key row's
        last pair leaves the sequencer (each bank registers it on arrival)
32-35   delay-line reads of beats 0 to 3
34      the bank's first reads of the row's partial words, one in each SRAM
36-39   accumulator writes of beats 0 to 3, which load the flush register for a
        key row's last pair
40      ``flush_valid``
42      the bank's first pop, since it takes ``flush_valid`` a cycle late
73      the bank's last pop, 16 values of each of its two tiles
77      the row's last write-back to the partial-sum SRAMs
======  ===========================================================================

Other latencies:

- k and v loads: the four beats of query row 8 of key row c read key row c+1 from the band
  store (K part 0, K part 1, V part 0, V part 1). ``kv_data`` and the load strobes reach the
  tile pins two cycles after each read. The pass's first row is read in four preload cycles
  ahead of the first pair.
- Pass start: the core performs the START write in cycle s. The pass is latched in s+1, BUSY is
  set from s+2, the memory side sees the pass begin in s+3 and the stream inputs may raise
  ``tready`` from s+5. The sequencer then sets up for nine cycles and preloads for four before
  the first pair, so the first beat reaches the tile pins 20 cycles after the START write at
  the earliest.
- The softmax unit's queue holds the pairs pushed but not yet matched by their S partials.
  Push to S partial is 10 cycles, so at most three pairs wait, against a queue of four.

Softmax-gradient schedule
~~~~~~~~~~~~~~~~~~~~~~~~~

The unit's cycle 0 is the cycle in which a pair's S partials sit in its input registers. Four
FP32 adders are shared by pairs four cycles apart, each adder taking one operation in each
cycle modulo four:

=====  =========  =========  ============  ================
cycle  adder 0    adder 1    adder 2       adder 3
=====  =========  =========  ============  ================
0      s0 + s1    s2 + s3
1      s4 + s5    s6 + s7
2      d0 + d1    d2 + d3    S left
3      d4 + d5    d6 + d7    S right
4                            dP left
5                            dP right
6                                          S
8                                          dP
11                                         x = c * S - L
13                                         t = dP - D
=====  =========  =========  ============  ================

- c * S starts in cycle 8 and is rounded in cycle 10. exp2 has four stages, so p is ready in
  cycle 17. The ds product starts in cycle 17 and is rounded in cycle 18 into the broadcast
  register, which shows ``pds_valid`` in cycle 19 for one cycle.
- Adder inputs come straight from registers, with no multiplexer. The partials of lanes 4 to 7
  wait a cycle in their own registers and then move into the registers of lanes 0 to 3.
- Tile 0's ``part_valid`` and ``part_is_dp`` drive the control. Successive pairs' S partials
  must be at least four advancing cycles apart and never exactly five or seven, and dP must
  follow S by exactly two. The sequencer's one beat a cycle guarantees both, and assertions in
  the unit check them.
- A masked pair still passes through, and its partials are consumed. It leaves with
  p = ds = +0 and ``pds_skip`` set.
- The queue entry of a pair leaves with its S partials and follows it. L is read in cycle 10, D
  in cycle 12, the mask and tag in cycle 18. The tag carries the markers (first and last pair of
  a key row), the flush slot and row, the retire mark, the last-pair mark of a query block and
  its stager buffer.
- The broadcast register has two copies, one for each half of the tiles, kept apart in
  synthesis. Their valid, skip and tag bits are reset, p and ds are not.

Delay-line depth
~~~~~~~~~~~~~~~~

The round trip R runs from a pair's last beat in the tile's beat register (cycle 6) to its p and
ds in the pair register (cycle 32), 26 cycles. A pair's entry is written over its beats and
read over PAIR_CYCLES cycles after its p and ds arrive, so the line needs
DELAY_PAIRS >= ceil((R - 1) / PAIR_CYCLES) + 1 entries. The RTL sizes it for a round trip of
up to 30 cycles, DELAY_PAIRS = floor((28 + PAIR_CYCLES) / PAIR_CYCLES) + 1, which gives 9
entries at E = 4 and 5 at E = 2. That leaves 4 cycles for a register added on the one-cycle
paths. The tile takes any round trip from 8 to 30 cycles. A longer round trip needs a deeper
line.

Stall
-----

Every compute stage in the top and the tiles holds while the stall register is set. The
register has three equal copies, one for the top's own pipeline enables and one for the
``stall`` ports of each half's tiles, kept apart in synthesis. They reset to 1 and are 1 while
no pass runs. The register is set for the next cycle when any of these holds:

- the pass is not running
- the retire output is blocked, that is ``m_ret_tvalid`` is 1 and the registered copy of
  ``m_ret_tready`` is 0
- the sequencer waits for a buffer (below)
- a tile's ``part_hold`` is 1

The first three causes form one net and the eight ``part_hold`` inputs, which come from up to
250 um away, form another. The two meet only in the last gate before each copy.

The sequencer waits while a token about to enter its read stage, or held in it, needs a flag
that is clear. Because the stall acts one cycle after the wait, the read that needs the flag is
never issued before the flag is set. The flags checked are:

- the stager buffer's complete flag, for every pair's beats
- the band slot's complete flag, for every k and v load
- the partial-sum slot's seeded flag, for the first pair of a key block's first block pair
  (i = j + 8p), well ahead of its first flush

With ``m_ret_tready`` falling before edge n, the ready register takes it at n, the stall register
sets at n+1 and the block holds from n+2, within the required three cycles. The skid buffer
takes the beats in flight. Likewise ``part_hold`` high after edge n stops every pipeline load at
edge n+2.

The logic that must clear the stall runs free of it: the stream inputs and their SRAM writes,
the retire readout with its skid buffer and ready register, the partial-sum banks (flush
read-modify-write, retire and seed accesses), the tiles' flush pop side, the k and v row loads,
the exact path, the stall logic and the register block.

A store read made in the cycle before a stall must not lose its data, since the SRAM drives X
after the read cycle. The data goes to the stage register when the stall is clear, and
otherwise to a shadow register, from which the stage register loads when the stall clears.

While the synchronized core reset is active, every clock-gate enable and pipeline enable is
forced on, so that the synchronous reset reaches gated registers even when the stall is set.
The tiles do the same with their own registered reset.

Buffers and their order
-----------------------

Each buffer has a flag. The stream input writes a block only into a buffer whose flag is clear,
and sets the flag after the block's last word. The consumer clears it at its last use:

- Query stager buffer (i mod 2), L and D included: set after the packet's last Q, dO, L and D
  words are written, cleared in the cycle after the last pair of query block i leaves the
  broadcast register on an advancing edge, not at the stager's last read.
- Band store slot (j mod 8): set after the last V word is written, cleared in the cycle after
  the last K and V read of key block j (key row 15, read during key row 14 of block pair
  (ilast(j), j)).
- Partial-sum slot (j mod 8), held one-hot in four states, every event reaching it through a
  register:

  ========  ====================================================================
  state     entered
  ========  ====================================================================
  FREE      at reset, and two cycles after the block's last word reaches the
            retire output
  SEEDING   when the request for the block's seed word 0 is seen
  SEEDED    after bank 3 has written the last seed word (word 383 of the packet)
  RETIRING  once all four banks have written back the retire-marked row 15
  ========  ====================================================================

  A slot that holds a block not yet fully retired is never written, so new seeds cannot
  overwrite unretired dK and dV, within a pass or across passes.

The seeded flag does not name the block. It is sound because the first flush of key block j
comes at least one block pair after the last flush of block j-8 in the same slot.

A pass ends when the sequencer has issued its last pair, the partial-sum buffer has reported
the last word of the last key block in the skid buffer, and ``m_ret_tvalid`` is 0. A pass
without work goes straight to that wait, and the buffer reports at once. A pass starts only
when the previous one has ended, and the streams take beats only while a pass runs.

Memories
--------

All sixteen SRAMs are single-port with read data valid only in the cycle after the read. Each
is behind a wrapper, and a read and a write never share a cycle.

======================  ================  =====  ==========================================
use                     macro             count  word address
======================  ================  =====  ==========================================
K, V band store         fakeram7_256x256  4      slot(3), row(4), part(1)
dK, dV partials         fakeram7_256x256  8      slot(3), row(4), tile bit(1)
Q, dO stager            fakeram7_64x256   4      buffer(1), row(4), part(1)
======================  ================  =====  ==========================================

Word layouts:

- Band store word (slot s, key row c, part u) of half A holds head elements 16u to 16u+15 of
  the K (or V) row, element e at [16e+15:16e], and feeds tiles 2u and 2u+1 (low 128 bits to the
  even tile). Half B adds 32 to the element and 4 to the tile.
- Stager word (buffer b, query row r, part u) of half A holds, for each of tiles 0 to 3, the
  elements 8t+4u to 8t+4u+3 in bits [64t+63:64t]. A read in beat u of a half gives every tile
  of the half its 64-bit beat. At E = 2 each word is read twice, 32 bits a tile each time.
- Partial-sum word (slot s, key row c, tile bit u) of bank b holds the eight FP32 dK (or dV)
  values of tile 2b+u, element e in bits [32e+31:32e].

The kit ships no model for fakeram7_64x256, so the project has one with the read behaviour of
the kit's 256x256 model. Both macros have typical views only, so every SRAM timing figure is an
estimate.

Access schedule
~~~~~~~~~~~~~~~

A key row lasts 16 pairs, 64 cycles at E = 4. In the stager and the band store, reads from
the pipeline always win, and writes from the stream input take the cycles that reads leave
free. A read is issued only in an advancing cycle, so a stalled pipeline leaves every cycle to
the writes.

- Stager: in every pair the Q SRAMs of both halves are read in beats 0 and 1 and the dO SRAMs
  in beats 2 and 3, so each is busy half of the time. A stream word waits for a cycle without a
  read of its SRAM.
- Band store: in each key row the K SRAMs are read in beats 0 and 1 and the V SRAMs in beats 2
  and 3 of query row 8, four cycles of 64. The preload of a pass's first row takes the same
  four reads. Stream words take any other cycle.
- Partial-sum bank: a retire read is taken in the cycle in which it arrives, a flush read or
  write-back that meets one waits a cycle, and seed writes take what is left. In each key row
  each of the bank's two SRAMs gets two flush reads and two flush write-backs (tile 2b, then
  tile 2b+1), and the jobs run dK of tile 2b, dV of tile 2b, dK of tile 2b+1, dV of tile 2b+1.
  Two word registers, one per SRAM, alternate, so the single adder is busy 32 of 64 cycles.
  The adder has no enable: its operands hold between issues and each sum is taken exactly two
  cycles after its issue. A bank registers each flush target and the tiles' ``flush_valid``
  on arrival, queues two targets, and gets a target at most once per key row.
- Retire reads are requested in the retire beat order, at most every other cycle, without
  waiting for the previous word. Because every bank takes a read at once, a word reaches the
  retire output a fixed time after its request: 4 cycles from half B's banks and 7 from half
  A's, whose words cross the L through three registers. A half B request therefore follows
  the last half A request by at least 4 cycles, so that no word overtakes another. The skid
  buffer's entries are reserved at the request, and a request is made only while four entries
  are neither filled nor reserved.
- Seed words of half A are written at up to 2 beats in 3 cycles. Half B's seed requests and
  words take a register on the way east and a copy register beside the banks, so they run at
  2 beats in 4 cycles.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

- A pair is 2 x 8 products a tile at E products a cycle: PAIR_CYCLES = 4.
- A block pair is 256 pairs, 1,024 cycles. A query block with a full band of eight key blocks
  takes 8,192 cycles.
- The figure ``block_pair_cycles`` is the cycles per block pair over query blocks 8 and 9 of a
  10-block sequence in pass 0 (15 block pairs with a full band), feeder and consumer always
  ready, rounded up. Its limit is 1,054
  (1,024 plus 3%). With no boundary cost and no stall the pipeline gives 1,024.

Streams
~~~~~~~

In steady state each query block moves one packet on each stream. The stream input reaches the
peak rates below once the buffer that the beats go to is free. The peak rates of the stream
input and the retire readout, and the share of a query block's 8,192 cycles that they take, are:

=========  =====  ==================================================  ============  =====
stream     beats  peak rate                                           cycles        share
=========  =====  ==================================================  ============  =====
s_kv\_     768    K and V 1 beat a cycle, seeds 2 beats in 3 cycles   about 1,160   14%
                  (half A words) or in 4 cycles (half B words)
s_qd\_     264    Q and dO 4 beats in 6 cycles, L and D 1 beat a      about 400     5%
                  cycle
m_ret\_    512    about 0.8 beats a cycle                             about 640     8%
=========  =====  ==================================================  ============  =====

The streams only have to stay ahead of the pipeline:

- Q and dO of block i+1 have the whole of query block i to arrive, since the stager buffer of
  block i-1 is freed as block i starts.
- K and V of key block i+1 may arrive once block i-7 has had its last K and V read, about 930
  cycles into query block i, and are first read at the end of query block i+1, about 14,000
  cycles later.
- The seeds of key block i+1 may arrive once block i-7 has been retired, about 2,000 cycles into
  query block i with a ready consumer, and are first needed at the last block pair of query
  block i+1. This is the ordering that the stall rate depends on, and it leaves about 13,000
  cycles.

Bank budget per key row
~~~~~~~~~~~~~~~~~~~~~~~

- Each bank SRAM has 4 flush accesses in 64 cycles. Over a query block it also has 32 retire
  reads and 32 seed writes (256 words of a key block over 8 SRAMs), 576 accesses in 8,192
  cycles, 7%.
- The adder takes 32 values a key row, 50% of 64 cycles.
- A bank drains both of its tiles' flush registers in about 33 cycles from ``flush_valid``,
  against the 60 advancing cycles before the next row's values load. Stalls only lengthen that
  budget, since the pop side runs free of the stall.

Cells and area
~~~~~~~~~~~~~~

The plan was sized from estimates: a tile of 26,000 cells, about 3,700 um2 after scan and the
clock tree, and a top of about 16,000 cells (4,000 um2) beside 8 tiles and 16 SRAMs. The first
synthesis of the top counted 43,861 to 46,017 cells, so the top's planned size was corrected
from about 16,000 to 46,000 cells at that point. The estimate had left out that the memory side
sits at the top: four partial-sum banks with their read-modify-write adders and retire readout,
the softmax-gradient unit's time-shared adder tree with exp2 and two multipliers, the stager's
L and D registers, and the replicated stall and p/ds broadcast registers at the inner corner.
The tile stays at its estimate of 26,000.

=================================  ========  ==============================================
level or unit                      cells     note
=================================  ========  ==============================================
tile, first synthesis              27,513    4,363 um2, 4,907 um2 after the scan swap
tile, dot unit's area round        24,902    dot unit 7,131 and exact path 4,358, with
                                             the 12-entry delay line
tile, nine-entry delay line        23,700    3,740 um2, 4,220 um2 after the scan swap
dot unit (tile)                    7,210
exact path (tile)                  4,483
update unit, four lanes (tile)     7,481
delay line, 9 entries (tile)       2,354
flush register (tile)              881
tile registers and gates (tile)    1,291
top, first synthesis               43,861    split by unit below
top, without tiles and SRAMs       46,017    synthesis at sign-off, 13,783 registers
all levels                         235,296   eight tiles and the top at sign-off
=================================  ========  ==============================================

At the first synthesis the top's 43,861 cells split as follows: partial-sum buffer 16,993 (four
banks, slot states, retire readout), softmax-gradient unit 10,064, query stager 5,354, band
store 2,656, sequencer 2,405, stream input 1,377, retire output 1,350, register block and port
1,260, and stall, resets and top glue 2,402. The last two rows are the counts of the sign-off
runs of the final layouts (tile T4, top B9), with ELEMS_PER_CYCLE = 4; both lie within the
planned sizes of 26,000 and 46,000. After routing, the tile holds 28,863 instances with taps
and fill on 4,695 um2 of cells, and the top 77,479 instances (tiles and SRAMs included) on
11,197 um2 of its own cells, as the same runs report.

Clocks and resets
-----------------

``clk_core`` (960 MHz) clocks everything but the register port's logic. ``clk_csr`` (200 MHz)
clocks only that logic at the west edge. The two are asynchronous.

Each data register group is clocked through its own clock gate (an ICG behind the wrapper,
enabled by its load condition or the reset), and control registers use plain enables on the
ungated clock.

Resets are active low and asynchronous at the port. Each is synchronized in its own domain by a
two-stage synchronizer that asserts at once and releases on the second edge, and is synchronous
inside. The core reset reaches the far parts of the L through registers, so that no reset path
crosses the die in one cycle:

==============================  ==========================================================
logic                           core reset
==============================  ==========================================================
top logic at the west edge      the core synchronizer, released on the second edge
retire output                   its own synchronizer beside the south-edge pins, fed by
                                ``rst_core_n`` from the west-edge pin over a path bounded
                                by two core periods, released up to two edges after the
                                core's
partial-sum buffer and banks    a register of their own, one cycle after the top
tiles                           one register a half at the top, placed by its cluster, and
                                one in the tile, two cycles after the top
==============================  ==========================================================

While the core reset is active, ``s_kv_tready`` and ``s_qd_tready`` are forced low by the core
synchronizer's output and ``m_ret_tvalid`` by the retire output's, because both synchronizers
assert without a clock edge. The retire output's synchronizer can see the assertion up to two
core periods late, so ``m_ret_tvalid`` can stay 1, and a beat can transfer, up to the second
``clk_core`` edge after ``rst_core_n`` falls at the pin.

Register accesses cross by toggles. The port takes a four-phase request into one register
(``accept``), then toggles a request flag with address and data held stable, the flag is
synchronized into the core, the core performs the access in one cycle and toggles an
acknowledge flag back, and the port raises ``csr_ack`` with the read data. The handshake has
resets of its own:

- The port side is cleared by a synchronizer on ``clk_csr`` whose input is ``rst_csr_n`` AND
  ``rst_core_n``, so either reset asserts it at once, however short the pulse. It clears only
  ``accept``, the pending flag, ``csr_ack`` and ``csr_rdata``, so a request is taken whole or not
  at all whenever the reset asserts.
- The request flag is cleared by a copy of that reset retimed by two ``clk_csr`` flops. The
  copy asserts at least one ``clk_csr`` period after the reset, so the core side below is held
  before the cleared flag can reach it.
- The core side takes the retimed copy through a two-stage synchronizer on ``clk_core``, so the
  register block's access enable, and the roughly 300 registers that it enables, see the port
  side's reset only on a ``clk_core`` edge. After a core reset the core side also waits until
  it has seen the port side held and released again, since a short core reset ends before the
  port side clears its flag. While the core side is held, the core performs no access.
- A request stays taken until ``csr_req`` falls, and only a core reset, as the port sees it
  through a synchronizer of its own, forgets it. A request that stands at the first ``clk_csr``
  edge at which the port side sees its reset is marked taken as well, whether the port had
  taken it or not. That edge is read from one register that follows the port side's reset,
  so no two registers can disagree on it. A request held across a register-port reset is
  therefore not taken again, while one held across a core reset is taken anew on the reset
  register values.

So a reset of either domain, of any length, clears both sides and no stale toggle can complete
or repeat an access. What each reset alone does at the ports is tabulated in the interface
document (Sanya-ATB interface, section Resets).

Scan
----

Full scan with four chains a tile, four core chains and one ``clk_csr`` chain at the top, each
chain within one clock domain: ``scan_in[4t+3:4t]`` and ``scan_out[4t+3:4t]`` for tile t,
indices 32 to 35 for the top's core chains and 36 for the ``clk_csr`` chain. Clock gates are
ICG cells behind a wrapper, with their test enable on ``scan_en``. Reset synchronizers are
bypassed under ``scan_mode``, and the plain flops that retime the port side's reset are scan
flops with no bypass. The first stages of synchronizers stay plain flops, so that no
chain ends on one. In the RTL the scan outputs are tied low until the chains are stitched after
placement. Shift runs at 100 MHz on both clocks.

Floorplan
---------

The outline is a 2:1 rectangle with its northeast quarter notched out for the core's matrix
engine. The data flow decides the placement: the streams enter at the west edge, the two
one-cycle paths start at the inner corner of the L, and the retire stream leaves on the south
edge towards the consumer past the notch. The floorplan scripts find every macro and region by
its instance name and derive every size from the netlist and the macros.

Outline
~~~~~~~

- Tile: the core holds the scan netlist's cell area at 58% utilization, with a height of 0.64
  of the width so that the long side runs along the arm. Width and height are rounded up to
  whole sites and to an even number of rows, and a margin of 10 sites and 2 rows is added on
  each side. The final tile netlist (4,220 um2 after the scan swap) gives 107.73 x 69.66 um,
  a die of 7,504.47 um2.
- Top: the L holds 1.5 H^2 for a height H, sized for 52% utilization of the tiles, the SRAMs
  and the top's cells, but never below the height at which both arms fit a cluster and a bank
  channel, 2 x (2 x tile height + 10 + 30) um. H is rounded to an even number of rows, the
  width is 2H, and the core keeps a margin of 4 rows. With the final tile, 99,776 um2 of
  macros and 8,246 um2 of cells after the scan swap, that is 745.2 x 372.6 um with the notch
  372.6 x 186.3 um and the inner corner at (372.6, 186.3). The bounding box is 277,661.52 um2
  and the L itself 208,246 um2.
- A 2 x 2 cluster is 225.36 x 149.22 um with its channels drawn at 9.9 um, in a 186.3 um arm.
  The routed top measures the channels at 9.87 to 9.92 um.

These are the outlines of the final layouts, tile T4 and top B9, as their floorplan logs and
sign-off runs report them. Both lie inside the outline goals of the limits: 7,350 to 7,660 um2
for the tile's die, 272,000 to 283,000 um2 for the top's bounding box. Routing raised the
utilization to 64.6% of the tile's core and 54.2% of the top's L (own layout check on the
final layouts), within the 8 to 24% growth from the scan netlist that was allowed for.

Placement
~~~~~~~~~

- Tiles 0 to 3 (half A) form a 2 x 2 cluster in the north arm, 6 um above the inner corner's
  height and ending just west of it, in R0 with their pin edges facing south. Tiles 4 to 7
  (half B) form a cluster in the east arm, 6 um east of the corner and just below it, turned
  by 180 degrees (R180) so that their pin edges face north and their corner-end pins face
  west. The channels inside a cluster are 10 um wide and carry soft blockages, so that the
  tiles' pins and the top's wires over the tiles stay reachable.
- The band store's four SRAMs stand at the west edge of the elbow, half A above half B, with
  the K column at the edge and the V column 20 um east of it, pins east.
- Half A's stager SRAMs sit in the elbow under cluster A, the Q and the dO SRAM facing each
  other across a 40 um channel. Half B's stand west of cluster B, just west of the inner
  corner and below the corner logic, pins east.
- Banks 0 and 1 sit at the west end of the north arm, beyond cluster A, and banks 2 and 3 at
  the east end of the east arm, bank 3 on the south edge by the retire pins. Each bank's dK
  and dV SRAMs face each other across a 30 um channel.
- SRAM pins (all on one edge, M4) face the logic that they serve. Cell rows keep 2 um from
  every macro, which leaves room for hold buffers at the SRAM pins.
- Four placement regions hold logic that needs a fixed place: the stall registers and their
  OR in a 14 x 14 um square at the inner corner, the softmax-gradient unit in a 96 x 48 um
  region beside them, each bank's adder with its operand registers in a 24 x 24 um square in
  the middle of its SRAM channel, and the retire output in the strip under tile 7 and beside
  bank 3.
- Half A's retire words cross the L through three registers, one beside the banks and two on
  the way.

Pins
~~~~

- Top: every port but the retire stream and ``clk_core`` is on the west edge on M6, above the
  SRAMs' M4 obstructions that line that edge. From south to north the groups are ``scan_``,
  ``s_kv_``, ``clk_csr`` with the resets, ``s_qd_`` and ``csr_``, each with a span in
  proportion to its pin count. The ``m_ret_`` pins are on the east half of the south edge on
  M5, within the retire region's width. ``clk_core`` is on M5 on the south edge right below
  the inner corner (see Clock tree).
- Tile: every pin is on M5 along the south edge, which faces the inner corner in both
  clusters (see Tile port budgets for the order).

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile's ports are timed against budgets, given as the share of the 1,041.6 ps period that
the top takes outside the tile, counted from the mean clock arrival at the registers. These are
the plan's budgets, derived from the floorplan, and flat timing across the hierarchy checks
them.

- The tile's pins are on its south edge on M5 (facing north in cluster B). From the corner end
  they run stall, pds\_, part\_, ctl\_, clk_core, qd\_, kv\_, flush\_, rst_core_n and scan\_, so
  the one-cycle ports land nearest the inner corner.
- The corner-end pins of the eight tiles lie 11 to 225 um from the corner. The stager's beat
  registers are up to about 240 um from the qd\_ pins of their cluster, and the band store up
  to about 520 um from the kv\_ pins of tile 7.
- At SS a repaired wire on M6 and M7 costs about 80 ps per 100 um, and a register's
  clock-to-output 60 to 100 ps. A 225 um broadcast therefore needs 300 to 350 ps of the top,
  and the 520 um kv\_ path about 500 ps.

====================================  =======  ==============================================
ports                                 outside  reason
====================================  =======  ==============================================
qd\_, kv\_, ctl\_, pds\_, rst_core_n  60%      top register to tile input register, 300 to
                                               500 ps in the top, a buffer or two in the tile
stall                                 45%      the tile spreads it to about 100 clock-gate
                                               enables and the pipeline enables, and keeps
                                               55%
flush_pop                             50%      decided by the bank in the cycle in which the
                                               flush register drains, shared evenly
part\_, flush_valid, flush_data       60%      tile output registers to the softmax unit at
                                               the corner or the bank beyond the cluster
scan_in, scan_out                     40%      shift mode only, cut in the functional mode
====================================  =======  ==============================================

Every tile port is driven by BUFx4_ASAP7_75t_R and loaded with 4 fF in the tile's constraints,
as at the top, and minimum delays are zero.

The two one-cycle paths are the stall into the tiles' enable logic and p and ds from their top
register into each tile's pair register. Both start at the inner corner of the L, which is why
the tiles sit around it.

Clock tree
~~~~~~~~~~

``clk_core`` enters on the south edge right below the inner corner, 186 um from it. The
notch's own edges are nearer, but the router takes them as an obstruction beside any pin and
left spacing faults there. From the west edge, where the first routed top had the pin, the
tree's latency at SS was 463 to 825 ps; from the south edge it is 349 to 708 ps.

A tile's clock pin is reached earlier than the top's registers by the tile's own insertion
delay, taken from its timing view, so that the registers of both levels meet within the 100 ps
of skew across the hierarchy.

SRAM clock pins are taken off the tree while it is built. Each then gets a BUFx12f beside its
pin, fed from the tree net (with the root's polarity) whose arrival puts the SRAM's pin about
50 ps ahead of the median register arrival, as hold at FF needs, which also helps reads. The
tap is chosen by arrival and by distance (0.3 ps per um), then corrected twice from the
measured arrival. An SRAM hung straight on a tree net had slowed that net's branch by 270 ps.

Power and layers
~~~~~~~~~~~~~~~~

- Tile: M1 and M2 rails along the rows, and M5 straps (0.12 um wide, 5.4 um pitch) to the
  tile's edges, which are its supply pins. No ring is drawn, since the top reaches the M5
  straps from its M6 straps.
- Top: M1 and M2 rails, M5 straps (10.8 um pitch) between the macros, M6 and M7 straps
  (10.8 um) over everything, down to the tiles' M5 straps, and a mesh of 1.6 um M8 and M9
  straps at a 30 um pitch, whose M9 straps are the supply pins. The SRAMs get M5 and M6 straps
  of their own at 5.4 um, tied to their M4 pins and to the M7 straps.
- The top is fed at points on its M9 straps that stand for the core's bumps. A 30 um pitch
  keeps every feed within 35 um of the tile clusters, whose power density (about 4 to 5
  W/mm2) is far above the average.
- The 3% static drop per rail is shared as 2% at the top and 1% in the tile, at the typical
  corner. For the drop, each 256x256 SRAM counts 12 mW and each 64x256 4 mW. Expected power
  is 0.4 to 0.5 W, an estimate.
- Signals route on M2 to M5 in the tile and on M2 to M7 at the top, clocks from M4 up. M8
  and M9 carry only power.
- At most 28% of cells are SLVT at each level.

RTL freeze
----------

The RTL is frozen at commit b8c5493. The last changes that reports called for were the
softmax-gradient unit's assertions firing before the first reset in the tile's gate-level
runs from random starts, and the top's design check refusing a synthesis switch around the
first fix; the testbench now holds the design's assertions off until the reset. After the
freeze an RTL change needs a reason from a report, a review or a failing test, named in its
commit.

Release 1.0
-----------

Release 1.0 is commit 7a71dc2, with the RTL frozen at b8c5493 and the limits
as now locked. On that commit ``make signoff`` from a clean checkout rebuilt both levels to
the layouts T4 and B9 and gave SIGNOFF PASS at both, with every own check passing, and the
sign-off command's release runs passed at both levels with signoff/pending empty. The run
record is runs/release-1.0.rst.

Revision 1.1
------------

Revision 1.1 added the read-only register RETIRE_WAITS at 0x2C (see the interface
description) by a functional ECO on the routed top B9, with the tile's 1.0 layout T4 kept.
Release 1.1 (commit 3887a0c) kept the 1.0 sources and flow unchanged, held every change of the
RTL, the testbench and the design description as a patch in eco/, and built the ECO'd top with
``make eco1``. The sources now carry the revision's changes, and the top is laid out from them
(section Register-port repair), so the patches and the ECO stage below are used only at that
commit.

The change
~~~~~~~~~~

- The retire output registers a copy of ``out_valid`` beside ``ready_q``, the registered
  ``m_ret_tready``. Both therefore hold the pin condition of the previous cycle, and
  ``retire_wait`` captures ``out_valid_q & ~ready_q`` one cycle later. The stall's
  ``out_blocked`` is not used, because it also reads 1 in a cycle in which a beat appears and
  transfers at once after a cycle of ready low.
- ``retire_wait`` goes to the register block with no further register, so that the counter
  sees a pin cycle exactly two cycles later. BUSY reads 0 only from the second cycle after
  the last beat, so the wait before a pass's last beat is still counted.
- The register block counts it in a 32-bit saturating counter, which behaves like STALLS, and
  adds it to the read mux at 0x2C.
- ``m_ret_tready`` gets no new load: the counted bit comes from ``ready_q``.

The ECO stage
~~~~~~~~~~~~~

``make eco1`` runs these steps, each in a stage of its own:

1. The patched copy is synthesized with the same script as the 1.0 top: 46,489 cells, against
   46,041 for the 1.0 top in the same count of the synthesis log.
2. Both syntheses are flattened and compared register by register (scripts/eco_cones.py). Each
   register's next state is simulated over 16,384 random patterns on both netlists, with the
   names of registers, ports and macro pins as the common points (20,499 of them). 32
   registers changed (``u_regs/core_rdata[31:0]``, behind the read mux) and 34 were added (the
   counter, ``out_valid_q`` and ``retire_wait``). Their fan-in cones, down to nets that both
   netlists have, hold 349 gates and meet the frozen logic at 258 nets.
3. flow/top/eco1.tcl works on a copy of B9's routed database. It copies the cones in, moves
   the changed registers' data pins to them, and removes the 151 gates that then drive nothing
   (the old read mux and three of its buffers). New registers are scan flops of the drive that
   synthesis chose. A new gate is placed at the mean place of the cells it is wired to, and a
   new register with its unit, and the new cells are legalized with every frozen cell locked.
4. Each unit's new registers hang on one existing leaf of its ungated ``clk_core`` branch,
   within 100 um, the one with the fewest sinks, and join that leaf's sinks. They take the scan
   enable of the nearest frozen register and enter its chain just ahead of it.
5. Setup, hold, slew and load are repaired with every frozen cell and every net without a new
   pin held, first on placement estimates and then on extracted wires. The changed nets are
   routed again incrementally, the fill is put back, and the chains are traced against B9's.
6. The top's own finishing stage extracts, reports and writes the final files and the GDS.

Where the cells and the wire are
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The counter's 32 flops sit in the register block at x 126.8 to 138.7 um and y 177.1 to 183.3
um, on ``clknet_leaf_145_clk_core``, which had one sink. ``out_valid_q`` and ``retire_wait``
sit beside the retire output at about (542, 25) um, on ``clknet_leaf_183_clk_core``, which
had 14. The bit crosses the block from (542.1, 25.4) um to the counter's cone in 513.5 um of
wire with 7 repeaters. The counter joins core scan chain 32 (3,425 to 3,457 flops) and the
two retire flops chain 35 (3,423 to 3,425).

Bounds of the ECO
~~~~~~~~~~~~~~~~~

The sign-off configuration of revision 1.1 bounds the ECO, from the patch's own synthesis:

==================  =====  ==============================================================
figure              bound  derivation
==================  =====  ==============================================================
cells added         500    349 cone gates and 34 registers, and up to 117 repair buffers,
                           about a third of the cone, for a wire across the block
cells removed       200    the old read mux, whose gates the 32 changed cones replace
cells moved         0      every frozen cell stays where it is
cells resized       0      repair touches only new cells
nets rerouted       1,200  the new cells' nets and the 258 nets where the cones meet the
                           frozen logic, about 800 in all, and the neighbours that the
                           router moves
==================  =====  ==============================================================

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

B9 against the ECO'd top, from the whole sign-off runs on both and the own checks on both
(runs/eco1.rst names the runs). Slacks are sign-off's worst over both modes.

=====================================  ======================  ======================
figure                                 B9 (1.0)                ECO'd top (1.1)
=====================================  ======================  ======================
setup at SS                            +10.7 ps                +12.4 ps
hold at FF                             +4.9 ps                 +5.0 ps
flat timing, func, setup at SS         +21.7 ps                +21.7 ps
flat timing, func, hold at FF          +7.7 ps                 +7.8 ps
cells at synthesis (sign-off's size)   46,017                  46,465
cells after layout                     77,479                  77,753
standard-cell area                     11,197.5 um2            11,230 um2
timed endpoints                        68,024                  68,163
power at the workload                  310.08 mW               310.12 mW
register skew, SS and FF               94.8 ps, 48.4 ps        94.8 ps, 48.4 ps
top scan chains 32 to 36               3,425, 3,425, 3,425,    3,457, 3,425, 3,425,
                                       3,423, 75               3,425, 75
hold buffers                           13,134                  13,139
SLVT share                             6.86%                   6.87%
=====================================  ======================  ======================

The new wire has +197.7 ps of setup at SS and +217.3 ps of hold at FF. Paths that lost more
than 2 ps, and why, are listed in runs/eco1.rst.

Revision 1.2
------------

Revision 1.2 lays both levels out anew, as tile T5 and top B10, to recover the cells and power
that hold repair and ungated registers took in 1.1. The function, the register map and the
abstract of 1.1 stay: T5 keeps T4's outline, ports, pin places and pin order, and B10 those of
the handed-off top, so that each replaces its layout unchanged. B10 was last built (commit
62a1098) from sources without the register-port repair and against the ECO'd top, and is laid
out again on the repaired sources before release 1.2. The floorplans, power grids and
bumps are 1.1's. The testbench of 1.1 is locked for this revision. runs/r12-baseline.rst has
the 1.1 figures that the changes answer.

Late changes
~~~~~~~~~~~~

The revision's one RTL change is eco/power.patch, applied to a copy of the sources of its own
(build/r12/src, with a design file for each level), so that the sources and the top built from
them stay as signed off.

In T4's sign-off power at the workload (10.76 mW), the dot unit's 1,955 registers took 2.67
mW, 1.36 uW a register against 0.22 uW in the gated delay line, because they held by
recirculating their load enables and were clocked in every cycle. The exact path holds 1,088
of them and is idle almost always. Each group that loads on a condition is now clocked
through its own gate of the clock-gate wrapper, with the group's load condition as the enable
and the test enable on ``scan_en``:

- in the dot unit, the operand register, each group of product slots (the half register
  shares the last group's gate), stage 2, stage 3, stage 4 and the output register
- in the exact path, the product capture, the placement registers, each of the 17
  accumulator words, the resolution registers and the extraction registers

The 28 gates clock 1,885 of the 1,955 registers. The valid bits, the running maximum and
flags, the aligner shifts, which load in every advancing cycle, and the exact path's control
stay on the free clock. Each enable in the dot unit takes ``advance`` (the tile's inverted
stall, ORed with its reset) through one AND gate, as the load enable did, so the registers hold
at the same edges and requirement 8 and the stall checks hold unchanged. The exact path runs
while the block is held, so only its capture gate takes ``advance``, through its start, and its
other gates follow its state. The stage 2 gate also opens when the exact path finishes. The
resolution registers are cleared in CLEAR rather than IDLE, so that their gate stays closed
while the path waits; no value that is read changes. The stall now ends at 7 more gate enables
in each tile in place of about 810 multiplexer selects.

The function at the ports is 1.1's: the locked testbench passes, and the tile's stitched
netlist is proved equal to the revision's RTL. Synthesis gives the tile 20,837 cells against
23,700, with the same 6,589 registers, since the gates replace the recirculating
multiplexers. The top's own registers were left as they were: its ungated groups are small
and load in most cycles.

Chains after the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In 1.1 the chains were stitched by place after a first global placement, before the clock
tree existed, so consecutive flops landed on different leaves at random and a link between
leaves needed a hold buffer about half the time. Both levels now place without chains, build
the tree, and stitch in a stage of their own before timing repair. Each clock's scan flops are
grouped by the net that drives their clock pins (a leaf of the tree or a clock gate's output),
and the leaves are taken in a depth-first walk of the tree, so that neighbouring leaves share
most of their clock path. Chains are cut only at leaf boundaries, balanced, and held to the
length parity of the 1.1 chain of the same number, since every link inverts. Chain counts and
clock domains are 1.1's. doc/integration.rst gives the new lengths.

Clock and hold
~~~~~~~~~~~~~~

- Tile. Hold is repaired with 8 ps over the constraints' 8 ps of uncertainty at the repair
  stage: the sum of the largest losses after it in T4 and T5 (2.2 ps from the placement's
  estimate to global routes, 2.3 ps from global to detailed routes, 1.5 ps from the flow's
  extraction to sign-off's). 1.1 kept 4 ps more for flat timing of the top, but the flat
  timing of B9 over T4 reads every path inside the tile as the tile alone does. On global
  routes only failing ends are mended, because at any margin of zero or more the repair also
  pads about 240 ends that meet hold, against coupling that sign-off does not time.
- Top. Hold is repaired with 10 ps at the repair stage and with 5 ps on the extracted wires in
  the ECO stage, 2.7 ps (sign-off's extraction against the flow's in 1.1) rounded up. It is
  not repaired on global routes, whose estimate put the tree about 15% later than the
  extracted wires, unevenly by branch: repaired there, hold took 2,426 buffers where the
  extracted wires then needed 652.
- Early clocks. The tree builder places each tile's clock pin by the insertion delay of the
  tile's view, which left the four tiles at the inner corner about 35 ps ahead of the top's
  registers and set the early end of the skew across the hierarchy. On the extracted wires,
  every tile or clock gate whose earliest register lands more than 30 ps before the median of
  the top's registers gets buffers ahead of its clock pin (30 ps is where the tree's own
  leaves begin). In B10 that is tiles 0 to 3 (24 to 27 ps) and one gate of the partial-sum
  banks (31.5 ps), and the skew falls from 111.6 to 90.2 ps at SS.
- SRAM clock lead. In B9 the taps aimed at 50 ps ahead of the median register at SS, which
  shrinks to about 27 ps at FF, and the registers that launch into the SRAMs sit ahead of the
  median, so the pins led their launching registers by 18 ps at FF. Each SRAM's clock buffer
  is now moved over the tree's taps, for up to five rounds, on the FF arrival and on the
  SRAM's own worst input hold in both modes, aiming at 20 ps of hold and never giving up more
  than 40 ps of setup at SS. The lead over the mean register is 58.4 ps at SS, 37.2 at TT and
  25.5 at FF (B9: 41.6, 26.6, 18.2). The skew script lists the SRAM clock pins but counts only
  registers against the 100 ps, because the lead is intended and its cost is timed directly as
  setup and hold at the SRAM pins.
- Port reference. The port budgets count from the mean clock arrival of the top's registers,
  and the chip's tree was balanced to it on the 1.1 views (review finding P2). B10's new trees
  landed that mean 25.2 ps earlier than the ECO'd top's at SS for ``clk_core`` and 11.4 ps for
  ``clk_csr``. On the extracted wires, the ECO stage puts buffers ahead of each clock's root
  buffer until the mean at SS comes within half a buffer of the 1.1 figure (627.3 and 155.7
  ps). A delay at the root moves every register of the clock alike, so timing inside the
  block, the skew and the SRAM lead stay. ``clk_core`` takes a low-threshold BUFx4 and
  ``clk_csr`` a super-low BUFx6f, chosen by swapping cells in the timer on the previous
  build's sign-off parasitics. ``make port-reference-r12`` compares the means at SS, TT and
  FF on the hand-off views' parasitics within 10 ps; ``make port-registers-r12`` compares
  each register that a port reaches.
- Port registers. The chip times each port through the register that it reaches, so after the
  port reference the ECO stage brings each of the 1,060 port registers near its own 1.1
  arrival (flow/top/port_registers.tcl): on the extracted wires, with each register's reading
  corrected by what sign-off's extraction read later on a routed B10, it swaps clock cells
  above the port registers to another threshold or a neighbouring size, puts a BUFx2 ahead of
  a clock cell, or takes out a buffer that drives one clock cell alone, greedily by the squared
  excess over 6 ps at SS and FF. Cells whose fan-out holds more than 400 clock pins or a tile or
  SRAM are left alone. After the detailed route a second pass swaps thresholds only, which keeps
  every wire, and hold is repaired again. On B10 (62a1098) 2 of 986 ``clk_core`` port registers
  stay beyond 10 ps at SS, none at TT or FF, from 502 at SS before (runs/r12-top.rst).
