Top, memory side reworked (M1 to M3)
====================================

Starting point P8: -313.0 ps, about 170 of its failing endpoints in the memory side.

- M1: flush targets and ``flush_valid`` registered on arrival in each bank, one-hot word states,
  write-back targets decoded a stage early, an output register at the ``m_ret_`` pins, a
  reset synchronizer beside the pins, a copy register for half B's seed words at the east end,
  one-hot slot states. Result -277.2 ps: the bank arbitration, seed data, retire counters and
  ready paths were gone, but half A's retire words now crossed the L through a middle register
  placed 540 um from the retire unit. The bench still passed, but the block pair figure rose to
  1,034, since one retire read at a time with a four-cycle round trip from half A retired a
  block in more than 1,024 cycles.
- M2: a third register on half A's words and a split request hub. Result -344.7 ps, because the
  hub's logic was now split across the die.
- M3: retire reads take a bank in the cycle they arrive, ahead of flushes, with a fixed latency
  (4 cycles from half B, 7 from half A), requested in stream order at most every other cycle,
  behind an eight-entry skid buffer. Result -147.1 ps, TNS -2,072 ps, block pair figure back
  to 1,024. The memory side's own worst was -97.1 ps (bank adders between bank A's SRAMs); the
  overall worst was tile 7's ``part_hold`` into the stall register.

.. list-table::
   :header-rows: 1

   * - run
     - memory side worst (ps)
     - endpoints
     - TNS (ps)
   * - P8
     - -313.0
     - about 170
     - about -16,600
   * - M1
     - -277.2
     - 139
     - -12,891
   * - M2
     - -344.7
     - 56
     - -3,112
   * - M3
     - -97.1
     - 40
     - -1,298
