Runs
====

Every run that decided something, in order. Figures are at SS (0.63 V, 100 C) with 5% OCV and
30 ps setup uncertainty from the functional SDC. Up to placement the clocks are ideal, after
placement, scan stitching and ``repair_design``, with no timing repair, and hold has no repair.
Routed rows give the flow's final report (extracted parasitics, propagated clocks, setup at SS
and hold at SS and FF in both modes). Utilization is over the real core (the L at the top)
from scripts/check_layout.tcl. Overflow is global routing's last figure in tracks; DRC is the
router's count of violations.

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 10 9 10 9 9 6 14

   * - run
     - level
     - netlist
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - T1
     - tile
     - first real tile, 28,310 cells
     - placement
     - +48
     - 0
     - n/a
     - 0.183
     - n/a
     - 5,085 um2, 60%
   * - T3
     - tile
     - 27,513 cells
     - placement
     - +70.3
     - 0
     - -6.9
     - 0.099
     - n/a
     - 5,065 um2, 59.5%
   * - P2
     - top
     - 44,082 cells
     - placement
     - -394
     - -12,956
     - +27.5
     - 0.148
     - n/a
     - 117,155 um2
   * - P8
     - top
     - 44,166 cells
     - placement
     - -313.0
     - -17,276
     - +21.8
     - 0.0996
     - n/a
     - 53.5% of the L
   * - M1
     - top
     - memory side reworked
     - placement
     - -277.2
     - -13,285
     - n/a
     - n/a
     - n/a
     - n/a
   * - M2
     - top
     - request hub split
     - placement
     - -344.7
     - -5,848
     - n/a
     - n/a
     - n/a
     - n/a
   * - M3
     - top
     - pipelined retire reads
     - placement
     - -147.1
     - -2,072
     - n/a
     - n/a
     - n/a
     - n/a
   * - R1
     - top
     - regions, half B seed register
     - placement
     - -41.1
     - -611
     - +14
     - n/a
     - n/a
     - n/a
   * - R1W
     - top
     - R1 with 40 um bank channels
     - placement
     - -195.8
     - -1,788
     - n/a
     - n/a
     - n/a
     - n/a
   * - R2
     - top
     - registered half B seed requests
     - placement
     - -21.3
     - -215
     - +14
     - n/a
     - n/a
     - n/a

   * - T4
     - tile
     - routed tile, 28,831 cells with fill
     - GDS
     - +34.4
     - 0
     - +10.0
     - 2
     - 0
     - 4,725 um2, 64.6%
   * - B1
     - top
     - first routed top, clock pin on the west edge
     - GDS
     - -14.4
     - -65
     - +1.3
     - n/a
     - 0
     - n/a
   * - B4
     - top
     - clock pin below the inner corner, SRAM clock buffers
     - GDS
     - +39.8
     - 0
     - +3.7
     - 3
     - 0
     - 111,374 um2, 54.1%

   * - B7
     - top
     - M7 every 10.8 um, SRAM M6 every 5.4 um, hold margin 15 ps
     - GDS
     - +35.2
     - 0
     - +7.6
     - 2
     - 0
     - n/a

   * - B9
     - top
     - late gated branches moved, ECO for slew on the routed database
     - GDS
     - +11.7
     - 0
     - +7.7
     - 3
     - 0
     - 54.2% of the L

   * - T5
     - tile
     - revision 1.2 sources, T4's outline and pins, chains by leaf after the tree, hold margin
       8 ps
     - GDS
     - +18.1
     - 0
     - +7.5
     - 5
     - 0
     - 58.5%
   * - B10-1
     - top
     - revision 1.2 sources over T5, the ECO'd top's outline and pins, chains by leaf, SRAM
       lead at FF, hold repaired on global routes
     - GDS
     - +16.0
     - 0
     - +12.0
     - 5
     - 0
     - 53.9% of the L
   * - B10
     - top
     - as B10-1, with hold left to the extracted wires, early clocks for the tiles at the
       inner corner and one gated branch, each clock's root buffered to the 1.1 port
       reference, and the port registers moved one by one in two passes (commit 62a1098; at
       9c2cf94 +38.2 and +1.1, at 94f179a +40.0 and +2.4)
     - GDS
     - +29.1
     - 0
     - +5.8
     - 5
     - 0
     - 53.8% of the L

   * - B11
     - top
     - sources with the register-port repair over T4, 1.1's die and pins, hold and long-wire
       drivers mended on the extracted wires, early clocks for one gate and one tile (commit
       1d386b3)
     - GDS
     - +14.19
     - 0
     - +5.76
     - 0
     - 0
     - 54.2% of the L
   * - B12-1
     - top
     - sources with the held-request mend over T4 (commit 4404015), flow as B11; failed
       sign-off's port budgets' register spread at SS (56.2 ps against 52.08 ps)
     - GDS
     - +30.05
     - 0
     - +13.73
     - not kept
     - 0
     - not measured
   * - B12
     - top
     - as B12-1, with every driver below x6 of an SRAM tap strengthened to BUFx6f in the
       clock-tree stage (commit 788c220)
     - GDS
     - +21.06
     - 0
     - +6.49
     - 0
     - 0
     - 54.4% of the L

Records: tile-first-placement.rst (T1 to T3), top-first-placement.rst (P2 to P8),
top-memory-side.rst (M1 to M3), top-regions.rst (R1, R1W, R2), top-back-end.rst (B1 to B4), own-checks.rst (the own checks
and their failing inputs), mutants.rst (tests for the surviving mutants),
signoff-tile.rst (the tile's whole sign-off), top-power-grid.rst (B5 to B7),
top-final.rst (B8, B9), signoff-top.rst (the top's two whole sign-off runs),
make-signoff.rst (make signoff from a clean checkout), limits-corrected.rst (the size and
outline goals of the corrected limits), views.rst (the hand-off views and their reading),
stall-assertions.rst (the stall and p/ds checks and the bench run ``reset_writes``) and
release-1.0.rst (the release run of 1.0, which rebuilt T4 and B9), releases.rst (each release
by its commit), eco1.rst (the ECO of revision 1.1 on B9, its comparison with B9 and its
sign-off), eco1-bench.rst (the tests of RETIRE_WAITS and their faulty copies) and
release-1.1.rst (the release run of 1.1: the tile, B9 and the ECO'd top), r12-baseline.rst
(1.1 measured for revision 1.2), r12-tile.rst (T5), r12-top.rst (B10-1 and B10) and
r12-checks.rst (the own checks of revision 1.2), b11.rst (B11, the top of the register-port
repair, its builds, its faults before and after, its sign-off and own checks), b12.rst (B12-1
and B12, the top of the held-request mend, with the register-port checker restored).
T4 is the tile built by the flow as committed from 44c82fa on; its sign-off figures are in the
README.
