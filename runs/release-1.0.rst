Release 1.0
===========

Release 1.0 is commit 7a71dc2 of main. On it, in a fresh clone with an empty build
folder and the thread count pinned at 8, three runs were made one after another:

1. ``make THREADS=8 signoff``: synthesis, layout and GDS of the tile and the top, sign-off on
   the tile and then the top, the own checks and the hand-off views.
2. ``signoff run signoff/atb_tile.toml --release -j 8`` and then
   ``signoff run signoff/sanya_atb.toml --release -j 8``, with signoff/pending empty. The
   tile's release run went to a folder of its own while the own checks of step 1 ended, and
   its report replaced the tile's in build/signoff before the top's release run, whose levels
   check reads it.
3. ``make THREADS=8 views``, on the same build, so that the views carry the release reports.

Verdicts
--------

::

    make signoff   SIGNOFF PASS atb_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    make signoff   SIGNOFF PASS sanya_atb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    --release      SIGNOFF PASS atb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    --release      SIGNOFF PASS sanya_atb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's run inside ``make signoff`` had no lock to compare, since the clone's parent folder
held no locked limits until the top's run began; its release run compared the lock and
passed it. Both release runs said SIGNOFF PASS with the release bars in force and nothing
pending.

The clone rebuilt both levels to the layouts T4 and B9: the synthesized and final netlists,
the final DEF, the abstracts and the tile's timing views are byte-equal to those of the working
build from which the earlier whole runs were made, and the GDS files are of equal size (they
differ only in their date stamps).

Figures
-------

The figures of the release runs equal those of ``make signoff`` on the same build, and those
of the earlier whole runs on T4 and B9:

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup, func, SS
     - +43.96 ps
     - +10.72 ps
   * - hold, func, FF
     - +9.62 ps
     - +4.94 ps
   * - register skew (sign-off's clocks, own registers)
     - 19.4 ps
     - 70.4 ps
   * - port registers against the mean arrival (sign-off's port_skew)
     - 7.1 ps
     - 31.9 ps
   * - cells at synthesis (planned)
     - 23,700 (26,000)
     - 46,017 (46,000); 235,296 over all levels
   * - die_area_um2 (goal)
     - 7,504.5 (7,350 to 7,660)
     - 277,661.5 (272,000 to 283,000)
   * - block pair cycles (goal at most 1,054)
     - 1,024
     - 1,024
   * - static drop, VDD and VSS
     - 0.184% and 0.169% (at most 1%)
     - 1.635% and 1.531% (at most 2%)
   * - power at the workload
     - 10.76 mW
     - 310.1 mW
   * - mutants (control logic)
     - 28 of 30 (20 of 20)
     - 29 of 30 (20 of 20)
   * - lines and branches covered
     - 99.3% and 99.1%
     - 99.4% and 99.3%
   * - compare points resting on random cycles
     - 61 of 19,835
     - 129 of 47,730
   * - bench's simulation time
     - 23.4 s (make signoff), 29.1 s (release)
     - 21.5 s (make signoff), 24.4 s (release)

Before the corrected limits the planned sizes were 52,000 (tile) and 32,000 (top), with no
outline goal; the figures themselves did not move (runs/limits-corrected.rst).

The own checks of ``make signoff``, all passing:

::

    PASS flat_timing_final func SS: setup WNS 21.7 ps, hold WNS 21.7 ps, 16 one-cycle groups met
    PASS flat_timing_final func FF: setup WNS 256.1 ps, hold WNS 7.7 ps, 16 one-cycle groups met
    PASS flat_timing_final shift SS: setup WNS 3191.0 ps, hold WNS 21.7 ps
    PASS flat_timing_final shift FF: setup WNS 4116.6 ps, hold WNS 7.7 ps
    PASS clock_skew SS: register spread 94.8 ps over 66433 sinks, within 100 ps
    PASS clock_skew FF: register spread 48.4 ps over 66433 sinks, within 100 ps
    PASS scan_shift tile: 4 chains, simulated in 1 s
    PASS scan_shift top: 37 chains, simulated in 2 s
    PASS reset_4state
    PASS bench_checks: 12 runs with the stall and broadcast checks bound in
    PASS utilization: 64.6% of a 7314 um2 core (4 corners), target 58% at sizing, up to 66% after repair
    PASS utilization: 54.2% of a 205836 um2 core (6 corners), target 52% at sizing, up to 60% after repair
    PASS tile_channels: 9.87 to 9.92 um over 8 neighbour pairs, within 0 to 10 um
    PASS slvt_share: 7.17% SLVT in atb_tile, limit 28%
    PASS slvt_share: 6.86% SLVT in sanya_atb, limit 28%
    PASS ir_drop_VDD: 2.60 mV, 0.37% of 0.70 V, limit 1.00% (u_tile6, 120 feeds, ...)
    PASS ir_drop_VSS: 2.71 mV, 0.39% of 0.70 V, limit 1.00% (u_tile6, 120 feeds, ...)
    PASS ir_drop_VDD: 13.04 mV, 1.86% of 0.70 V, limit 2.00% (sanya_atb, 241 feeds, ...)
    PASS ir_drop_VSS: 11.97 mV, 1.71% of 0.70 V, limit 2.00% (sanya_atb, 241 feeds, ...)

Record
------

Sign-off refuses ``--record`` in a release run ("CI and releases compare figures with the
record; write it in a run of your own"), so the release runs compared their figures with
runs/signoff.csv instead, and the record check passed at both levels (15 of 15 items in the
tile, 16 of 16 at the top). The figures equal the recorded ones, so the file was not
written again.

Views
-----

``make THREADS=8 views`` after the release runs rebuilt the listings and read every view
again. Both MANIFEST.txt files name checkout 7a71dc2 with a clean tree, and both reports.txt
files carry the release reports ("verdict: SIGNOFF PASS") and the own checks' lines of the same
build. The reading passed::

    PASS views_read sanya_atb sdc func SS: read without messages, setup WNS 7.53 ps, hold WNS 32.81 ps (80 s)
    views_read: 14 sessions, 85 s wall, longest sanya_atb/written/func/SS 80 s; 240 messages of the kit's own files not judged
    views_read: 24 passed, 0 failed

Each level's folder holds 11 files: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the
functional and shift SDC, signoff_report.json and reports.txt, beside MANIFEST.txt
(runs/views.rst describes each).

Durations
---------

=====================================  ===========  =========================================
step                                   wall time    note
=====================================  ===========  =========================================
``make THREADS=8 signoff``             84 min       04:47 to 06:11 UTC; a landing-check run
                                                    at 4 threads ran beside its first 16 min
top's sign-off within it               59 min
tile ``--release``                     13.6 min     beside the last 8 min of make signoff
top ``--release``                      59 min       06:17 to 07:16 UTC
``make THREADS=8 views``               1.4 min
=====================================  ===========  =========================================

Not run or open
---------------

- The bench's runs take 21.5 to 29.1 s of simulation in these sign-off runs, over the 20 s
  aimed at.
- The open items of the README stand as listed there.
