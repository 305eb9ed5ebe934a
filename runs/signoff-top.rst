Top, whole sign-off on B9
=========================

``signoff run signoff/sanya_atb.toml -j 10 --record`` on the routed top B9 (commit bcc80c0's
flow), with the tile T4 and its passing run. Earlier whole runs on B7 and B8 were stopped once
they had shown a failure, which B8 and B9 mend (top-final.rst).

It ran to its end in 46 minutes. Its verdict and figures::

    SIGNOFF FAIL sanya_atb (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
    fail atb_tile: build/signoff/atb_tile/report.json says PASS, but changed since: rtl/atb_softmax_grad.sv
    figures: bench_block_pair_cycles=1024 synth_cells=46017 die_area_um2=2.7766e+05 core_area_um2=2.7525e+05
             cell_area_um2=11197 wire_length_um=1.8257e+06 power_mw=310.08 period_ns=1.0416
             setup_slack_ns=0.010722 hold_slack_ns=0.00494 timed_endpoints=68024 exceptions=21
             excepted_endpoints=4935 max_delays_ns=13.125

Every other check passed: lock, size, structure, placement, design, crossings, bench, grid,
coverage, equiv, electrical, parasitics, slack, corners, gatesim, macros, rtl, power, lvs,
constrained, clocks, exceptions, sdc, ir, mutants, routing, drc and goals. The one failure
is of order, not of the design: the tile's passing run was made before the softmax-gradient
unit's assertion change of b8c5493, a file that the tile's bench reads. The tile's whole run
was repeated on the present RTL and said SIGNOFF PASS again, after which the top's levels
check alone (``--only levels``) passes. The top's whole run must still be repeated for its
verdict; the top is not signed off until then. runs/signoff.csv holds this run's figures.

Notes from the same run:

- slack: paths through the SRAMs are estimates, since their timing views are typical only;
  the tiles are timed by their Liberty views, not flat (flat timing is make
  flat-timing-final).
- crossings: the reset's reach past its synchronizers is taken on its written reasons,
  without proof (other/rst_core_n, #2 and #3).
- ir: fed at the 1,179 VDD and 1,205 VSS bump points of signoff/sanya_atb.bumps.toml; each
  tile counts the 10.76 mW of its own run.
- lvs: the SRAMs have no layout and are taken as their LEF pins; the tiles are traced to
  their pins and not checked inside (their own run checks them).
- mutants: 29 of 30 and 20 of 20; the survivor is the equivalent clock-gate test pin of
  mutants.rst.
- drc: the deck ran on 570 of the die's 2,850 windows; 212,994 markers lie in 17 rules that
  stock blocks break too, and are not judged. The SRAMs have no layout.
