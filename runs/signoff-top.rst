Top, whole sign-off on B9
=========================

``signoff run signoff/sanya_atb.toml -j 10 --record`` on the routed top B9 (commit bcc80c0's
flow), with the tile T4 and its passing run. Earlier whole runs on B7 and B8 were stopped once
they had shown a failure, which B8 and B9 mend (top-final.rst).

Every check that finished passed, 26 of them::

    PASS lock, size, structure, placement, design, crossings, bench, grid, coverage, equiv,
         electrical, parasitics, slack, corners, gatesim, macros, rtl, power, lvs,
         constrained, clocks, exceptions, sdc, ir, mutants, routing
    N/A  rebuilt, frozen, antenna

The DRC deck had run 159 of its 570 windows, in about 20 minutes, when these files were
written, so the run has no verdict yet, and levels, goals and record were still to come.
The top is therefore not signed off, and runs/signoff.csv holds no row for it. The run is to
be repeated to its end.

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
