Top, first placements (P2 to P8)
================================

The first top with the real RTL placed at -394 ps (P2). Each run below fixed the cause that the
previous one showed.

- P2 to P3: ``m_ret_tready`` reached the skid buffer's read pointer over 850 ps of repeated
  wire, and the tiles' scan outputs were timed at the core clock to the west edge. The scan
  ports are cut in the functional mode, which the shift mode times.
- P3 to P4: ``m_ret_tdata`` left through the skid buffer's read multiplexer. The retire unit
  was held to a region under tile 7 beside bank 3, with the ``m_ret_`` pins along it.
- P4 to P6: the reset port reached data pins, outputs and clock-gate enables through the
  synchronizers' test bypass, which synthesis had merged into ordinary gates. With
  ``scan_mode`` low the bypass is shut, so these paths are cut in the functional SDC, with the
  reason written there.
- P8: WNS -313.0 ps, TNS -17,276 ps, 39 failing endpoints, all inside the top. Worst:
  ``u_psum/g_bank[3]`` ``result_valid`` to ``sram_addr`` (23 levels and two long wires in the
  bank's arbitration), then the retire request counters, the seed data from the west edge to
  the east banks, and half A's retire words across the L.

P8's top synthesized to 44,166 cells (11,622 registers, 7,422 um2 of top cells) against the
16,000-cell estimate. By unit: partial-sum buffer 17,091, softmax-gradient unit 10,037, stager
5,356, band store 2,658, sequencer 2,349, stream input 1,377, retire output 1,346. The top's L
is 774.4 x 387.2 um at 53.5% over the L, and 12.4% of its cells are SLVT.
