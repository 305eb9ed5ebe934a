Top, power grid for the static drop (B5 to B7)
==============================================

Sign-off's IR check counts each 256x256 SRAM at 12 mW and each 64x256 at 4 mW on top of its
Liberty power (the requirements' estimates), each tile at its own run's power (10.76 mW), and
feeds the top at a 10 um bump on every crossing of a net's M8 and M9 straps, the 30 um array
that the plan gives (signoff/sanya_atb.bumps.toml, written by scripts/bump_feeds.tcl). The
top's share is 2% per rail. Each row is ``signoff run --only power,ir`` at about 312 mW.

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - VDD drop
     - VSS drop
     - worst place
     - routed setup / hold (ps)
   * - B4
     - M7 every 21.6 um
     - 19.5 mV, 2.79%
     - 19.8 mV, 2.83%
     - partial-sum SRAMs by the east edge
     - +39.8 / +3.7
   * - B5
     - M7 every 10.8 um
     - 13.1 mV, 1.87%
     - 13.8 mV, 1.97%
     - west partial-sum SRAMs
     - +6.9 / +0.8
   * - B6
     - and M6 every 5.4 um over each SRAM
     - 11.6 mV, 1.66%
     - 10.7 mV, 1.53%
     - cells under cluster A and beside cluster B
     - +23.5 / +0.06

Reading the drop map of B4, the SRAMs' pins were the worst points (16 to 19.5 mV): M7 and its
vias carried about 6 mV of the drop over them, and the M6 spans between M7 straps another
4.6 mV. Feeding over whole M9 straps gave the same figure as the bumps, so the mesh above was
not the cause.

A further run with M5 every 5.4 um over the core area (the rails of rows ending at an SRAM
hung up to 10 um from their last strap) cost setup, -28.4 ps at the flow's last report, and
was not taken.

B7 is B6 with hold repaired on the global routes with 15 ps to spare instead of 10, since
detailed routing took 6 to 10 ps from it: routed setup +35.2 ps, hold +7.6 ps, no router
violations, placement WNS -37.5 ps. Its whole sign-off failed two items, which B8 and B9
mend (top-final.rst).

Further grid runs, not taken
----------------------------

Four more changes were tried on B6, each judged with ``--only power,ir``: M5 every 5.4 um over
the core (1.46% / 1.53%, setup -28.4 ps), the SRAM grid's halo cut from 2 to 1 um (hold
-17.0 ps), M6 every 5.4 um over each tile (tile pins from 7.5 to 5.7 mV; hold -0.7 ps) and M8
straps widened from 1.6 to 2.0 um (9.50 mV, 1.36%, and 9.84 mV, 1.41%). The last layout failed
sign-off's slack by 2 to 5 ps of hold on three endpoints and its electrical check on two
slow edges. Across these layouts, which differ only in the grid, the flow's final slack
ranged from -28 to +41 ps for setup and from -17 to +8 ps for hold, so none was taken: B6
already meets the 2% share with margin, and B9 builds on it.
