Sanya-ATB interface
===================

The block has three AXI4-Stream ports on ``clk_core`` and a register port on ``clk_csr``. The
streams carry ``tdata``, ``tvalid``, ``tready`` and ``tlast`` only, and a beat transfers in a
cycle in which ``tvalid`` and ``tready`` are both 1 at the pins. The terms N, NB, pass p, W and
"a pass with work" are those of the specification (Sanya-ATB specification, section Work
order).

Ports
-----

============================  =====  =========  ===============================================
port                          dir    clock      meaning
============================  =====  =========  ===============================================
clk_core                      in                960 MHz core clock
clk_csr                       in                200 MHz register-port clock
rst_core_n                    in     async      core reset, active low
rst_csr_n                     in     async      register-port reset, active low
s_kv_tdata[127:0]             in     clk_core   K, V and seeds
s_kv_tvalid, s_kv_tlast       in     clk_core
s_kv_tready                   out    clk_core
s_qd_tdata[127:0]             in     clk_core   Q, dO, L and D
s_qd_tvalid, s_qd_tlast       in     clk_core
s_qd_tready                   out    clk_core
m_ret_tdata[127:0]            out    clk_core   retired dK and dV
m_ret_tvalid, m_ret_tlast     out    clk_core
m_ret_tready                  in     clk_core
csr_req, csr_we               in     clk_csr    four-phase request, write enable
csr_addr[7:0]                 in     clk_csr    byte address
csr_wdata[31:0]               in     clk_csr
csr_ack                       out    clk_csr
csr_rdata[31:0]               out    clk_csr    read data while csr_ack is 1, 0 after a write
scan_en, scan_mode            in     static     scan shift enable, test mode, 0 in function
scan_in[36:0]                 in     both       chains 0-31 tiles, 32-35 core, 36 clk_csr
scan_out[36:0]                out    both
============================  =====  =========  ===============================================

Streams
-------

Beat layouts
~~~~~~~~~~~~

Elements are little-endian inside a beat: BF16 element m of a beat in bits [16m+15:16m], FP32
value m in bits [32m+31:32m].

``s_qd_`` carries one query block per packet of 264 beats, ``tlast`` on the last:

=========  =====================================================================
beats      contents
=========  =====================================================================
0-127      Q rows 0 to 15, eight beats a row, beat 8r+b holds elements 8b to 8b+7
128-255    dO rows 0 to 15, same layout
256-259    L, beat 256+b holds rows 4b to 4b+3 (FP32)
260-263    D, same layout
=========  =====================================================================

``s_kv_`` carries one key block per packet of 768 beats, ``tlast`` on the last:

=========  =====================================================================
beats      contents
=========  =====================================================================
0-127      K rows 0 to 15, layout as Q
128-255    V rows 0 to 15
256-511    dK seeds, rows 0 to 15, sixteen beats a row, beat 16c+b holds elements
           4b to 4b+3 (FP32)
512-767    dV seeds, same layout
=========  =====================================================================

``m_ret_`` carries one key block per packet of 512 beats, ``tlast`` on the last: dK rows 0 to 15
then dV rows 0 to 15, in the seed layout. A pass can therefore be seeded with the previous
pass's output unchanged. Pass 0 is seeded with zeros.

Blocks of a pass
~~~~~~~~~~~~~~~~

A pass with work takes query blocks 8p to NB-1 on ``s_qd_`` and key blocks 0 to NB-1-8p on
``s_kv_``, each in ascending order, and retires key blocks 0 to NB-1-8p on ``m_ret_`` in
ascending order. A pass without work moves no beat on any stream. Blocks past the sequence end
are sent and retired whole. Rows at or past token N, with their L and D, are padding and may
hold any pattern, NaN included. A padding key row retires its seed after one addition of +0,
so a -0 or subnormal seed retires as +0 and a NaN seed as 0x7FC00000.

The block holds two query blocks and eight key blocks, so the streams must be fed independently
of each other and of ``m_ret_``, or in the order below. ``s_qd_`` takes query block i+2 once
block i is computed. ``s_kv_`` takes key block j+8 once block j has had its last K/V read, and
its seeds once block j has been read out to the output buffer of ``m_ret_``, which holds at most
nine beats. A feeder with one channel sends the Q/dO packet of query block 8p+m, then the K/V
packet of key block m, for m = 0, 1, and so on, and drains ``m_ret_`` apart from both. A block
that needs data that has not arrived waits for it.

Handshake
~~~~~~~~~

- ``s_kv_tready`` and ``s_qd_tready`` are registered. They are 0 during a core reset (from its
  assertion, without waiting for a clock edge), while no pass runs, and after the pass's last
  block on that stream. They rise at the earliest five core cycles after the core performs
  the START write.
- During a pass ``tready`` also drops while the buffer that the next beat goes to is still in
  use (beat 0 of a query block waits for its stager buffer, beat 0 of a key block for its band
  slot, beat 256 of a key block for its partial-sum slot) and for internal write cycles inside
  a packet. The peak rates, reached once the buffer that the beats go to is free, are one beat
  a cycle for K and V, four beats in six cycles for Q and dO and one a cycle for L and D, and
  for the seeds two beats in three cycles for the words of tiles 0 to 3 and two beats in four
  cycles for those of tiles 4 to 7. The feeder may hold ``tvalid`` low at any beat.
- The stall never lowers ``s_kv_tready`` or ``s_qd_tready``.
- ``m_ret_tvalid`` is 0 during a core reset and while no retire beat is waiting. At the reset's
  assertion it can stay 1, and a beat can transfer, up to the second ``clk_core`` edge after
  ``rst_core_n`` falls at the pin. Once 1 it holds, with ``m_ret_tdata`` and ``m_ret_tlast``
  stable, until the beat transfers. Beats are never dropped or repeated, whatever
  ``m_ret_tready`` does.
- A blocked output (``m_ret_tvalid`` 1 and ``m_ret_tready`` 0) holds the block's compute
  pipeline within three cycles. The consumer may hold ``m_ret_tready`` low for any time.
- A pass ends, and STATUS shows DONE, only after its last ``m_ret_`` beat has transferred. From
  then on no stream takes or offers a beat until the next START.

Protocol errors
~~~~~~~~~~~~~~~

Packets are framed by beat count, not by ``tlast``. A beat whose ``tlast`` differs from the
count (``tlast`` on a beat that is not a packet's last, or missing on the last) sets ``ERROR``
bit 0 for ``s_kv_`` or bit 1 for ``s_qd_``. The beat is taken as counted and the pass goes on.
A misplaced ``tlast`` sets its bit at the end of the cycle after the beat's transfer. START
while busy sets bit 2 at the end of the cycle in which the core performs it. A feeder that
sends fewer beats than the pass takes leaves the pass waiting, and only a core reset ends it.
Beats beyond the pass's blocks are never taken.

Register port
-------------

A request is four-phase:

1. The requester raises ``csr_req`` with ``csr_we``, ``csr_addr`` and ``csr_wdata`` stable, and
   holds them until ``csr_ack`` rises.
2. The block performs the access in the core and raises ``csr_ack``, with ``csr_rdata`` valid for
   a read and 0 for a write.
3. The requester lowers ``csr_req``.
4. The block lowers ``csr_ack`` at the next ``clk_csr`` edge. The next request may start once
   ``csr_ack`` is 0.

The port takes ``csr_req`` on a ``clk_csr`` edge and toggles its request on the next. The core
performs the access in the ``clk_core`` cycle that ends at the third ``clk_core`` edge after the
toggle's edge. ``csr_ack`` rises at the third ``clk_csr`` edge after the access. Each
synchronizer adds one cycle of its own clock when it resolves late. Every access is performed
exactly once in the core, with the exceptions listed under Resets.

Registers
---------

``csr_addr[1:0]`` is ignored. Addresses 0x30 to 0xFC are unmapped: they read 0 and ignore
writes. Register bits above a field read 0 and ignore writes, and writes to read-only
registers are ignored. RETIRE_WAITS was added in revision 1.1, and 0x2C read 0 in revision 1.0.

=======  ============  ======  ==========  ===============================================
addr     name          access  reset       contents
=======  ============  ======  ==========  ===============================================
0x00     ID            RO      0x41544231  block identifier
0x04     CTRL          WO      0           bit 0 START, starts a pass when idle (reads 0)
0x08     STATUS        RO      0           bit 0 BUSY, bit 1 DONE
0x0C     SEQ_LEN       RW      0           [15:0] sequence length N in tokens
0x10     PASS          RW      0           [8:0] pass index p
0x14     WINDOW        RW      128         [15:0] window length W in tokens
0x18     SCALE         RW      0x3E38AA3B  FP32 scale c
0x1C     ERROR         RW1C    0           bit 0 s_kv\_ tlast misplaced, bit 1 s_qd\_
                                           tlast misplaced, bit 2 START while busy
0x20     CYCLES        RO      0           core cycles with BUSY set, current or last pass
0x24     STALLS        RO      0           of those, cycles with the stall register set
0x28     SLOW_SLICES   RO      0           slices that took the exact path in the pass
0x2C     RETIRE_WAITS  RO      0           cycles with BUSY set and the retire output
                                           blocked (revision 1.1)
=======  ============  ======  ==========  ===============================================

- A write of CTRL with bit 0 set, performed while BUSY is 0, starts a pass. It takes SEQ_LEN,
  PASS, WINDOW and SCALE as they are at that moment, clears DONE, CYCLES, STALLS,
  SLOW_SLICES and RETIRE_WAITS, and BUSY reads 1 from two core cycles later. A write with bit
  0 clear does nothing.
- START performed while BUSY is 1 is ignored and sets ERROR bit 2.
- BUSY falls and DONE rises together when the pass ends. DONE stays set until the next
  accepted START or a core reset.
- SEQ_LEN, PASS, WINDOW and SCALE may be written at any time and read back at once. A running
  pass keeps the values taken at its START.
- ERROR bits are set by their events and cleared by writing 1 to them. Writing 0 leaves a bit
  as it is.
- CYCLES, STALLS, SLOW_SLICES and RETIRE_WAITS count only while BUSY is 1, keep their values
  after the pass, and saturate at 2^32-1. STALLS counts every cycle of the pass with the stall
  register set, from any cause, the start of the pass and waits for stream data included.
  SLOW_SLICES counts every tile's slices, masked pairs of computed block pairs included.
- RETIRE_WAITS counts the core cycles in which ``m_ret_tvalid`` is 1 and ``m_ret_tready`` is 0
  at the pins. The condition of core cycle t is added at the edge that ends cycle t+2, if BUSY
  is 1 in cycle t+2. A read during a pass therefore lacks the waits of the last two cycles
  before the core performs the access. No wait of a pass is lost at its end, because BUSY reads
  0 only from the second cycle after the last beat's transfer. A beat that transfers in the
  cycle in which it appears is never counted, whatever ``m_ret_tready`` was before.
- A pass uses +0 for a SCALE whose exponent field is 0. The register reads back as written.

Resets
------

Each reset is asynchronous at its pin. ``rst_core_n`` resets the core logic, ``rst_csr_n`` the
register port's logic on ``clk_csr``, and either one clears both sides of the register-port
handshake. What each does alone:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - ``rst_core_n`` alone
     - ``rst_csr_n`` alone
   * - registers
     - reset values (STATUS reads 0, DONE included)
     - kept
   * - running pass
     - abandoned, every buffer and slot is emptied, and the retire beats not yet transferred
       are lost
     - goes on and completes as without the reset
   * - ``s_kv_tready``, ``s_qd_tready``
     - 0 from the assertion, without waiting for a clock edge, and 0 after the release until
       the next START
     - unaffected
   * - ``m_ret_tvalid``
     - can stay 1, and a beat can transfer, up to the second ``clk_core`` edge after
       ``rst_core_n`` falls at the pin, then 0 until the next START after the release
     - unaffected
   * - ``csr_ack``, ``csr_rdata``
     - 0 from the first ``clk_csr`` edge after the assertion until a new access completes
     - same
   * - ``csr_req``
     - not taken while either reset is active
     - same
   * - access in flight
     - never acknowledged. If ``csr_req`` is still 1 when the port leaves reset, it is taken
       as a new request and performed once, on the reset register values.
     - never acknowledged. The core may perform it up to the fourth ``clk_core`` edge after the
       first ``clk_csr`` edge that follows the assertion, and never performs it again. A
       ``csr_req`` that is 1 at that ``clk_csr`` edge is held off, taken or not, until it has
       been 0 at a ``clk_csr`` edge.
   * - release
     - core logic on the second ``clk_core`` edge after the release, the partial-sum buffer
       one edge later, the tiles two edges later and the retire output up to two edges later,
       and the port on the fourth ``clk_csr`` edge after both resets are high
     - the port on the fourth ``clk_csr`` edge after both resets are high

- No stream transfers and no register access is taken while the logic behind the port is in
  reset.
- A request raised after the first ``clk_csr`` edge that follows the assertion, while the reset
  is active or in the first ``clk_csr`` cycle after it ends, stays pending under the
  four-phase rule and is taken as soon as the port leaves reset. It is performed once.
- A request held off by a register-port reset is never answered, so the requester lowers it
  without ``csr_ack`` and may raise its next request once ``csr_req`` has been 0 at a
  ``clk_csr`` edge. A requester on ``clk_csr`` can tell the held request from others: it is
  the request that was up when the reset asserted. A pulse shorter than one ``clk_csr`` period
  is first seen at the edge after its release, so a request raised in the same cycle after the
  release, outside the port's input budget, is held off as well.
- A reset of either domain, of any length (even shorter than one ``clk_csr`` period), never
  completes, hangs or repeats an access, whatever the number of accesses before it.
- Both resets together act as the core reset.

Where requests meet
-------------------

- A register write and the running pass on SEQ_LEN, PASS, WINDOW or SCALE: the pass keeps the
  values taken at START, and the register holds the new value for the next START.
- START performed in the cycle in which the pass ends still sees BUSY at 1. It is ignored and
  sets ERROR bit 2. The host waits for DONE before the next START.
- An ERROR event and a clearing write of the same bit in the same cycle: the bit stays set.
- A read of CYCLES, STALLS, SLOW_SLICES or RETIRE_WAITS during a pass returns the count of the
  core cycle in which the access is performed, RETIRE_WAITS with its lag of two cycles.
- A request pending across a core reset is performed once after the reset ends, on the reset
  register values. An access that the core performed before the reset may thus be performed
  again. A register-port reset never causes a second performance.
- The streams are independent of the register port.
