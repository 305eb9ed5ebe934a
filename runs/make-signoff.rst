make signoff from a clean checkout
==================================

``make THREADS=8 signoff`` in a fresh clone of commit d49d5ab, with an empty build folder.
It synthesized, placed, routed and finished the tile and the top, wrote the hand-off views,
ran the sign-off command on the tile and then on the top, and ran the project's own checks.
It took 73 minutes (530 minutes of CPU) and ended without error.

Verdicts::

    SIGNOFF PASS atb_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS sanya_atb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels rebuilt to the same layouts as the runs recorded in runs/signoff.csv. The final
DEF and netlists of both levels are byte-equal to those of the working build, and the GDS files,
compared record by record, differ only in their date stamps. Every sign-off figure is equal, and the top's record check compared its 14 figures with that file and passed::

    atb_tile  setup_slack_ns=0.04396 hold_slack_ns=0.009623 power_mw=10.759 synth_cells=23700
    sanya_atb setup_slack_ns=0.010722 hold_slack_ns=0.00494 power_mw=310.08 synth_cells=46017

The own checks, from the same run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func
     - SS setup +21.7 ps, hold +21.7 ps; FF setup +256.1 ps, hold +7.7 ps; 16 one-cycle groups met
   * - flat timing, shift
     - SS setup +3191.0 ps, hold +21.7 ps; FF setup +4116.6 ps, hold +7.7 ps
   * - register skew, both levels
     - 94.8 ps at SS, 48.4 ps at FF over 66,433 sinks (at most 100 ps)
   * - scan shift
     - 4 chains in the tile, 37 at the top, all pass
   * - four-state reset
     - pass
   * - utilization, outline, channels
     - tile 64.6%, 107.7 x 69.7 um; top 54.2% of the L; channels 9.87 to 9.92 um
   * - SLVT share
     - 7.17% tile, 6.86% top (at most 28%)
   * - static drop at the workload
     - tile 0.37% VDD, 0.39% VSS (at most 1%); top 1.86% VDD, 1.71% VSS (at most 2%)

The bench's runs took 23.5 s of simulation in the tile's run and 21.4 s in the top's, over the
20 s aimed at. The run's notes equal those of the whole runs in signoff-tile.rst and
signoff-top.rst.
