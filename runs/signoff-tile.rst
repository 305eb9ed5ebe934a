Tile, whole sign-off
====================

``signoff run signoff/atb_tile.toml -j 8 --record`` on the routed tile T4, with the RTL of
da58f6f and the bench of 20f536c, and again on the frozen RTL of b8c5493 with its bench, with
the same verdict and figures (the record check found nothing to change). From its report::

    SIGNOFF PASS atb_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    figures: bench_block_pair_cycles=1024 synth_cells=23700 die_area_um2=7504.5 core_area_um2=7314.1
             cell_area_um2=4694.9 wire_length_um=1.2947e+05 power_mw=10.759 period_ns=1.0416
             setup_slack_ns=0.04396 hold_slack_ns=0.009623 timed_endpoints=26568 exceptions=4
             excepted_endpoints=8

Notes worth keeping from the same run:

- rtl: 61 of 19,835 compare points (the exact path's slot significands) rest on 20,000
  random cycles, not on a proof.
- drc: the deck ran on 36 of the die's 77 windows; 14,154 markers lie in 9 rules that stock
  blocks break too, and are not judged.
- lvs: the kit has no LVS deck; the GDS's metal and vias were traced to the cells' pins.
- mutants: 28 of 30 and 20 of 20; the survivors are the two equivalent ones of mutants.rst.
- ir: fed over its 60 M5 pin shapes, as sign-off does by default. The own check, fed from
  the top's M6 straps at the workload's power, reads 0.37% and 0.39% (own-checks.rst).
- gatesim: 22 of 22 runs pass on the synthesized and the routed netlist, from three random
  starts and from all ones.

The figures are in runs/signoff.csv.
