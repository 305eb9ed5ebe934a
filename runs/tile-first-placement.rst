Tile, first placements (T1 to T3)
=================================

The first real tile placed with +48 ps (T1, 28,310 cells). The timing report printed 0 for a met
WNS, so the reports now use the worst slack itself. T2 kept the netlist's hierarchy so that cells
count per unit, and T3 is the tile of the first top runs.

.. list-table::
   :header-rows: 1

   * - unit (T3)
     - cells
   * - dot unit with its exact path
     - 14,136
   * - update unit (four lanes)
     - 8,094
   * - delay line
     - 3,219
   * - flush register
     - 881
   * - tile level
     - 1,183
   * - total
     - 27,513 (7,468 registers, 4,363 um2)

After the scan swap the cell area is 4,907 um2, so 58% gives a core of about 8,460 um2: an
outline of 116.1 x 75.06 um, larger than the plan's 100 x 64. A 2 x 2 cluster is then
242 x 160 um, which still fits an arm of about 190 um.

T3 placed with WNS +70.3 ps, TNS 0, four chains of 1,867 flops and 7.7% SLVT cells. The worst
path is the update lane's adder (product register to total register, 934 of 1,012 ps).

Later, the dot unit's aligners were shared over two rounds and the delay line sized from the
measured round trip; synthesis then gave 24,902 cells before the delay line change.
