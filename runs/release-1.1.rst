Release 1.1
===========

Release 1.1 is commit 3887a0c of main: release 1.0's sources and flow, the revision 1.1
patches in eco/ and the ECO stage, the hand-off views of the ECO'd top with sign-off's
parasitics and the registers' clock-tree paths, and runs/signoff.csv with the ECO'd top's row.
The tile is T4 and the 1.0 top B9, both unchanged; the top handed off is the ECO'd top.

How it was run
--------------

On 2026-12-23, in a fresh clone of main with an empty build folder beside a copy of the
locked limits, with the thread count pinned at 8:

1. The clone was made at commit c5a9bfd, and ``make THREADS=8 tile top eco1`` built the tile,
   the 1.0 top and the ECO'd top to GDS in 14 min 7 s. Their final DEFs, the final netlists
   and the patched copy's synthesis were byte-equal to those of the working build from which
   the earlier whole runs were made.
2. The clone was brought to commit 248c59c, which adds the new hand-off views and
   ``SIGNOFF_FLAGS``. No stage's inputs changed, and make redid none. At 18:52 UTC,
   ``make THREADS=8 signoff SIGNOFF_FLAGS=--release`` began: sign-off on the tile, the 1.0
   top and the ECO'd top, each with ``--release`` and signoff/pending empty, then the own checks
   of both tops and the hand-off views. Each level's sign-off run is thus its release run.
3. While the tile's run went on, the clone was brought to commit 3887a0c, whose only change
   besides records is the ECO'd top's row in runs/signoff.csv, written by the record run of
   runs/eco1.rst. The 1.0 top's and the ECO'd top's runs started after it, and the tile's
   record check reads rows of its own level, which did not change.

``make signoff`` ended at 23:39 UTC with exit 0 after 4 h 47 min: the three sign-off runs took
22 min, 1 h 53 min and 2 h 6 min (18:52 to 23:13 UTC), the own checks and the views the
rest. The own checks of both tops were also run once by name beside
the ECO'd top's sign-off, on the same build, to have their figures early; ``make signoff`` then
ran them again, and the figures below are from its own logs.

Verdicts
--------

::

    SIGNOFF PASS atb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sanya_atb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS sanya_atb_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Each report.json records ``"release": true``. The ECO'd top's record check passed 16 of 16
items against the committed row, and its frozen and goals checks passed.

Each run was made with the release bars in force and nothing pending. The tile's and the 1.0
top's figures equal those of release 1.0 (runs/release-1.0.rst); the ECO'd top's equal those of
its earlier whole run and of its record run (runs/eco1.rst).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - 1.0 top (B9)
     - ECO'd top
   * - setup, func, SS
     - +43.96 ps
     - +10.72 ps
     - +12.43 ps
   * - hold, func, FF
     - +9.62 ps
     - +4.94 ps
     - +5.01 ps
   * - port registers against the mean arrival (sign-off's port_skew, worst mode and corner)
     - 7.1 ps
     - 31.9 ps
     - 31.8 ps
   * - cells at synthesis
     - 23,700
     - 46,017; 235,296 over all levels
     - 46,465; 235,744 over all levels
   * - die_area_um2
     - 7,504.5
     - 277,661.5
     - 277,661.5
   * - block pair cycles (goal at most 1,054)
     - 1,024
     - 1,024
     - 1,024
   * - static drop (sign-off)
     - 0.18%
     - 1.63%
     - 1.63%
   * - power at the workload
     - 10.76 mW
     - 310.08 mW
     - 310.12 mW
   * - mutants (control logic)
     - 28 of 30 (20 of 20)
     - 29 of 30 (20 of 20)
     - 29 of 30 (20 of 20)
   * - lines and branches covered
     - 99.27% and 99.13%
     - 99.40% and 99.27%
     - 99.41% and 99.28%
   * - ECO: cells added, removed, moved, resized; nets rerouted (bounds)
     -
     -
     - 425 (500), 151 (200), 0 (0), 0 (0); 1,009 (1,200)

Own checks
----------

From the logs of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - 1.0 top (B9)
     - ECO'd top
   * - flat timing, func
     - SS setup +21.7 ps, hold +21.7 ps; FF setup +256.1 ps, hold +7.7 ps
     - SS setup +21.7 ps, hold +23.3 ps; FF setup +257.1 ps, hold +7.8 ps; 16 one-cycle groups met
   * - flat timing, shift
     - SS setup +3191.0 ps; FF setup +4116.6 ps, hold +7.7 ps
     - SS setup +3180.0 ps; FF setup +4110.7 ps, hold +7.8 ps
   * - register skew, both levels
     - 94.8 ps at SS, 48.4 ps at FF over 66,433 sinks
     - 94.8 ps at SS, 48.4 ps at FF over 66,467 sinks
   * - scan shift
     - 37 chains; top chains of 3,425, 3,425, 3,425, 3,423 and 75 flops
     - 37 chains; top chains of 3,457, 3,425, 3,425, 3,425 and 75 flops
   * - four-state reset, stall and p/ds checks (12 bench runs)
     - pass
     - pass
   * - utilization, outline, channels
     - 54.2% of the L, 9.87 to 9.92 um
     - 54.2% of the L, 9.87 to 9.92 um
   * - SLVT share
     - 6.86%
     - 6.87%
   * - IR drop, own check (VDD, VSS)
     - 1.86%, 1.71%
     - 1.86%, 1.71%
   * - hold buffers
     - 13,134
     - 13,139
   * - path by path against B9, RETIRE_WAITS proof
     -
     - compare passed; proof by induction passed

The tile's own checks passed too: scan shift of its 4 chains, SLVT 7.17%, IR drop 0.37% and
0.39% fed from the top's straps.

Hand-off views
--------------

``make views`` ran last, on the ECO'd top with its release run. ``make views-read`` passed 43
of 43 items in 21 sessions. The views' slacks with sign-off's SPEF against the release run, func
mode: setup +13.10 against +12.43 ps at SS, hold +5.01 against +5.01 ps at FF, all corners
within 0.67 ps. The clock-tree paths of ``clk_core`` at 0 ps: 542.53 to 642.41 ps at SS,
394.81 to 464.03 ps at TT and 308.74 to 365.11 ps at FF, within 0.11 ps of flat timing.
