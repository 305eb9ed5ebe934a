Sanya-ATB interface
===================

The block has three AXI4-Stream ports on ``clk_core`` and a register port on ``clk_csr``. The
streams carry ``tdata``, ``tvalid``, ``tready`` and ``tlast`` only, and a beat transfers in a
cycle where ``tvalid`` and ``tready`` are both 1 at the pins.

Ports
-----

============================  =====  =========  ===============================================
port                          dir    clock      meaning
============================  =====  =========  ===============================================
clk_core                      in               960 MHz core clock
clk_csr                       in               200 MHz register-port clock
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
scan_en, scan_mode            in     static     scan shift enable, test mode
scan_in[36:0]                 in     both       chains 0-31 tiles, 32-35 core, 36 clk_csr
scan_out[36:0]                out    both
============================  =====  =========  ===============================================

Stream layouts
--------------

Elements are little-endian inside a beat: BF16 element m of a beat in bits [16m+15:16m], FP32
value m in bits [32m+31:32m].

``s_qd_``, one query block per packet of 264 beats, ``tlast`` on the last:

=========  =====================================================================
beats      contents
=========  =====================================================================
0-127      Q rows 0 to 15, eight beats a row, beat 8r+b holds elements 8b to 8b+7
128-255    dO rows 0 to 15, same layout
256-259    L, beat 256+b holds rows 4b to 4b+3 (FP32)
260-263    D, same layout
=========  =====================================================================

``s_kv_``, one key block per packet of 768 beats, ``tlast`` on the last:

=========  =====================================================================
beats      contents
=========  =====================================================================
0-127      K rows 0 to 15, layout as Q
128-255    V rows 0 to 15
256-511    dK seeds, rows 0 to 15, sixteen beats a row, beat 16c+b holds elements
           4b to 4b+3 (FP32)
512-767    dV seeds, same layout
=========  =====================================================================

``m_ret_``, one key block per packet of 512 beats, ``tlast`` on the last: dK rows 0 to 15 then
dV rows 0 to 15, in the seed layout. A pass can be seeded with the previous pass's output
unchanged.

A pass with work takes query blocks 8p to NB-1 on ``s_qd_`` and key blocks 0 to NB-1-8p on
``s_kv_``, each in ascending order, and retires key blocks 0 to NB-1-8p on ``m_ret_`` in
ascending order (see the specification for NB, p and when a pass has work). Blocks past the
sequence end are sent and retired whole: rows at or past token N are padding, never used, and a
padding key row retires its seed after one addition of +0.

Flow control
------------

- ``s_kv_tready`` and ``s_qd_tready`` are 0 while no pass runs, during a core reset, after the
  pass's last block of that stream, and while the buffer that the next beat goes to is still in
  use. The stall never lowers them.
- ``m_ret_tvalid`` holds its beat until it transfers (AXI4-Stream). Beats are never dropped or
  repeated, whatever ``m_ret_tready`` does. A blocked output (``m_ret_tvalid`` 1 and
  ``m_ret_tready`` 0) holds the block's compute pipeline within three cycles.
- ``tlast`` on an input beat other than a packet's last, or missing on the last, sets a bit in
  ``ERROR``. Packets are framed by count, so the data is taken as counted.

Register port
-------------

A request is four-phase. The requester raises ``csr_req`` with ``csr_we``, ``csr_addr`` and
``csr_wdata`` stable, the block raises ``csr_ack`` when the access is done (with ``csr_rdata``
for a read), the requester lowers ``csr_req`` and the block lowers ``csr_ack``. The next request
may start once ``csr_ack`` is 0. ``csr_addr[1:0]`` is ignored. Unmapped addresses read 0 and
ignore writes.

Registers
---------

=======  ===========  ======  ==========  ================================================
addr     name         access  reset       contents
=======  ===========  ======  ==========  ================================================
0x00     ID           RO      0x41544231  block identifier
0x04     CTRL         WO      0           bit 0 START: starts a pass when idle
0x08     STATUS       RO      0           bit 0 BUSY, bit 1 DONE (set at the end of a pass,
                                          cleared by START)
0x0C     SEQ_LEN      RW      0           [15:0] sequence length N in tokens
0x10     PASS         RW      0           [8:0] pass index p
0x14     WINDOW       RW      128         [15:0] window length W in tokens
0x18     SCALE        RW      0x3E38AA3B  FP32 scale c
0x1C     ERROR        RW1C    0           bit 0 s_kv_ tlast misplaced, bit 1 s_qd_ tlast
                                          misplaced, bit 2 START while busy
0x20     CYCLES       RO      0           core cycles of the current or last pass
0x24     STALLS       RO      0           cycles with the stall set during the pass
0x28     SLOW_SLICES  RO      0           slices that took the exact path
=======  ===========  ======  ==========  ================================================

A pass uses SEQ_LEN, PASS, WINDOW and SCALE as they are when START is written. Writes to them
while busy take effect at the next START. START while busy is ignored and sets ERROR bit 2.
CYCLES, STALLS and SLOW_SLICES clear at START and saturate at 2^32-1.

Where requests meet
-------------------

- A register write and a pass reading the same register: the pass keeps the values taken at
  START.
- START performed in the cycle in which the pass ends still sees BUSY at 1: it is ignored and
  sets ERROR bit 2. The host waits for DONE before the next START.
- A request pending across a core reset is performed once after the reset ends, on the reset
  register values. An access that the core performed before the reset may thus be performed
  again.
- Streams are independent of each other and of the register port. The order in which the K/V
  and Q/dO packets arrive is free; a block that waits for data stalls until it arrives.
