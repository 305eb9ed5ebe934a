Top, whole sign-off on B9
=========================

``signoff run signoff/sanya_atb.toml -j 10 --record`` on the routed top B9 (commit bcc80c0's
flow), with the tile T4 and its passing run. Earlier whole runs on B7 and B8 were stopped once
they had shown a failure, which B8 and B9 mend (top-final.rst).

Second run: SIGNOFF PASS
------------------------

The run was repeated at commit 5b62881, after the tile's whole run on the frozen RTL. The
layout was not rebuilt, since no input of either level had changed. It took 47 minutes, DRC
(46 minutes on its own, beside the others) being most of it::

    SIGNOFF PASS sanya_atb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    levels   atb_tile: build/signoff/atb_tile/report.json says PASS
    figures: bench_block_pair_cycles=1024 synth_cells=46017 die_area_um2=2.7766e+05 core_area_um2=2.7525e+05
             cell_area_um2=11197 wire_length_um=1.8257e+06 power_mw=310.08 period_ns=1.0416
             setup_slack_ns=0.010722 hold_slack_ns=0.00494 timed_endpoints=68024 exceptions=21
             excepted_endpoints=4935 max_delays_ns=13.125

Every figure equals the first run's, so runs/signoff.csv is unchanged. Other figures of the
same report:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - func setup +10.7 ps SS, +163.4 TT, +244.6 FF; hold +25.7 ps SS, +18.6 TT, +4.9 FF;
       shift hold the same, shift setup at least +3.25 ns
   * - clocks
     - latency 627 ps at SS, register skew 70.4 ps, port skew 31.9 ps (limit 52.1),
       clock slew 36.8 ps (limit 60)
   * - ir
     - VDD 1.635% (11.4 mV), VSS 1.531% (10.7 mV), limit 2%
   * - gatesim
     - every bench run on the synthesized and final netlists passes from seeds 1, 2, 3 and
       from all ones
   * - size, levels
     - 46,017 cells at the top, 13,783 registers; 235,296 over all levels
   * - drc
     - 0 violations judged, 212,994 stock markers in 17 rules, 570 of 2,850 windows
   * - bench
     - 27.3 s of simulation, run beside the other checks

First run: levels out of order
------------------------------

It ran to its end in 46 minutes. Its verdict and figures::

    SIGNOFF FAIL sanya_atb (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
    fail atb_tile: build/signoff/atb_tile/report.json says PASS, but changed since: rtl/atb_softmax_grad.sv

Every other check passed: lock, size, structure, placement, design, crossings, bench, grid,
coverage, equiv, electrical, parasitics, slack, corners, gatesim, macros, rtl, power, lvs,
constrained, clocks, exceptions, sdc, ir, mutants, routing, drc and goals. The one failure
was of order, not of the design: the tile's passing run was made before the softmax-gradient
unit's assertion change of b8c5493, a file that the tile's bench reads. The tile's whole run
was repeated on the present RTL and said SIGNOFF PASS again, after which the top's levels
check alone (``--only levels``) passed, and the whole run above was repeated.

Notes, the same in both runs:

- slack: paths through the SRAMs are estimates, since their timing views are typical only;
  the tiles are timed by their Liberty views, not flat (flat timing is make
  flat-timing-final).
- crossings: the reset's reach past its synchronizers is taken on its written reasons,
  without proof (other/rst_core_n, #2 and #3).
- ir: fed at the 1,179 VDD and 1,205 VSS bump points of signoff/sanya_atb.bumps.toml; each
  tile counts the 10.76 mW of its own run.
- lvs: the SRAMs have no layout and are taken as their LEF pins; the tiles are traced to
  their pins and not checked inside (their own run checks them).
- rtl: 129 of 47,730 compare points between the RTL and the final netlist (the
  softmax-gradient unit's ds pieces) rest on 20,000 random cycles, not on a proof.
- mutants: 29 of 30 and 20 of 20; the survivor is the equivalent clock-gate test pin of
  mutants.rst. 27 drawn mutants were set aside by the command's rule without proof and drawn
  again, each changing only an SRAM's idle pins, unused reads, the order of words or scan mode.
- drc: the deck ran on 570 of the die's 2,850 windows; 212,994 markers lie in 17 rules that
  stock blocks break too, and are not judged. The SRAMs have no layout.
