Revision 1.1: the ECO on B9
===========================

Revision 1.1 adds RETIRE_WAITS by a functional ECO on the routed 1.0 top B9 (specification,
section Revision 1.1). The stage was run with ``make THREADS=8 eco1`` on a build in which
``make THREADS=8 tile top`` had rebuilt T4 and B9 (the flow's final slacks of B9, +11.68 ps
setup and +7.66 ps hold, and its 77,479 cells equal the 1.0 record). Four ECO runs were made,
each judged and changed as follows, and the last is the layout of revision 1.1.

Where the new registers went
----------------------------

In the first run each new cell started at the mean place of the cells it is wired to, registers
included. ``retire_wait`` reads two flops of the retire output and drives the counter at the
west edge, so it settled halfway, at (298.8, 112.9) um, 330 um from the clock leaf that its
unit's registers share (``clknet_leaf_183_clk_core``, buffer at (543.3, 25.1) um). The leaf's
wire grew to 360 um and 48.6 fF, its 14 frozen flops were clocked 17 ps later at SS, and 40
ps of setup went from the paths they launch into the partial-sum buffer. Since the third run a new register
stays with its unit and then joins the sinks of the leaf it is hung on, so the bit crosses the
block as a data wire, which repair buffers.

The second run showed one frozen cell moved by one site (``rebuffer8875``, next to the retire flops). A
check in the stage found that timing repair had moved it, although it was marked
don't-touch. Frozen cells are now locked during repair as well, and the stage stops if any of
them has moved.

::

    eco: 34 registers added, 32 changed, 349 gates
    eco: 151 cells no longer drive anything and are removed
    eco: 32 registers of u_regs clocked from clknet_leaf_145_clk_core, which had 1 sinks
    eco: 2 registers of u_retire clocked from clknet_leaf_183_clk_core, which had 14 sinks
    eco: retire_wait from (542.1, 25.4) um, 513.5 um of wire, 7 repeaters, to u_retire/credits\[3\]$_DFF_P_, eco1_u_regs__1613_
    eco: cells added 425, removed 151, resized 0, moved 0, nets routed again 798

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - last run
   * - cells added / removed / moved
     - 450 / 151 / 0
     - 425 / 151 / 0
   * - retire-wait bit's way to the counter
     - clock branch of 330 um, data wire of 270 um
     - data wire of 513.5 um, 7 repeaters
   * - flow's routed setup / hold (ps)
     - +21.66 / +7.80
     - +14.32 / +7.77

The flow's setup figure of the last run is lower than the first's but above B9's +11.68 ps.

The third run's whole sign-off failed its parasitics check on 69 nets, the counter's clock leaf
and the nets of its 32 registers::

    fail SS: 69 of 83452 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_145_clk_core, eco1_u_regs__0678_, eco1_u_regs__0681_, eco1_u_regs__0684_, eco1_u_regs__0688_ and 64 more

The new registers' names held plain brackets, while the database escapes them in every frozen
register's name, so the netlist and the extraction named those registers differently. The last
run names them as the frozen ones; its cells, places and wires are those of the third run.

Path by path against B9
-----------------------

``make eco1-compare`` times B9 and the last run flat with the routed tile under each instance, on the
flow's extraction, and takes the worst slack at every endpoint: setup at SS and hold at FF,
in both modes. For each endpoint that lost more than 2 ps it reports the worst path of both
tops again and splits the loss into launch clock, data, capture clock and the rest; every part
that lost more than 1 ps must hold an added cell or a net whose pins, wires or load changed.
It passed with no loss left without a cause (eco/timing_reasons.txt is empty).

.. list-table::
   :header-rows: 1

   * - check
     - worst slack, B9 to ECO
     - endpoints that lost over 2 ps
     - the worst of them now
   * - setup, func, SS
     - +21.66 to +21.66 ps
     - 1,167
     - +66.41 ps
   * - hold, func, FF
     - +7.66 to +7.77 ps
     - 18
     - +14.69 ps
   * - setup, shift, SS
     - +3190.96 to +3179.95 ps
     - 1,295
     - +3179.95 ps
   * - hold, shift, FF
     - +7.66 to +7.77 ps
     - 18
     - +14.69 ps

No endpoint near the limits lost time. The losses over 2 ps have these causes:

- The core reset's synchronized net (``_04666_``) and the scan-enable tree (``net23185``)
  gained the new registers' loads. Paths from the reset synchronizer into the register block
  lost up to 119 ps at SS, with at least +66 ps left.
- Nets of the register block whose pins changed, the old read mux's inputs among them, and
  the scan links into and out of the new registers.
- Clock leaf 183 gained the two retire flops and leaf 145 the counter's 32. At FF the counter's
  leaf arrives 15.7 ps later with a slew 41.9 ps longer, so hold into ``u_regs/pass_scale[29]``,
  the leaf's only 1.0 sink, fell by 19.8 ps, to +14.7 ps.
- Neighbouring wires that the router moved changed the coupled load of some clock trunks and
  data nets by 0.05 to 1 fF, which accounts for the losses of 2 to 5 ps at ports and in the
  partial-sum buffer.

The new wire, from ``u_retire/retire_wait`` to the counter's registers: setup +197.7 ps at SS
and hold +217.3 ps at FF in the functional mode. The counter's own worst setup endpoint is
``u_regs/retire_waits[22]`` at +48.6 ps (its carry from bit 0). 1.0's worst setup path,
``m_ret_tready`` into ``u_retire/count[0]``, went from +30.5 to +32.8 ps in flat timing, since
its capture leaf now arrives later. ``m_ret_tready``'s net has no new load, because the bit is
taken from ``ready_q``.

Path by path on sign-off's extraction
-------------------------------------

The same comparison was run once more with sign-off's parasitics in place of the flow's, by
variables on the command line and not by a make target of its own::

    make -j3 THREADS=1 eco1-compare FINAL_ECO1_DIR=<folder linking build/eco1's netlist and DEF,
      and build/signoff/sanya_atb_eco1/parasitics/SS.spef as 6_final.spef>
      FINAL_TOP_SPEF=build/signoff/sanya_atb/parasitics/SS.spef
      FINAL_TILE_SPEF=build/signoff/atb_tile/parasitics/SS.spef ECO1_COMPARE=<another folder>

on the build of commit c5a9bfd and the whole sign-off runs of B9, the tile and the ECO'd top
(ASAP7 has one extraction rule set, so each level's SS and FF files are equal). It took 5 min
41 s and ended with ``FAIL compare_slacks: 16 endpoints lost more than 2 ps without a cause``:

.. list-table::
   :header-rows: 1

   * - check
     - worst slack, B9 to ECO
     - endpoints that lost over 2 ps
     - the worst of them now
   * - setup, func, SS
     - +27.96 to +27.96 ps
     - 1,670
     - +56.80 ps
   * - hold, func, FF
     - +0.50 to +0.24 ps
     - 174
     - +12.83 ps
   * - setup, shift, SS
     - +3236.15 to +3225.81 ps
     - 1,823
     - +3225.81 ps
   * - hold, shift, FF
     - +0.50 to +0.24 ps
     - 178
     - +12.83 ps

The 16 losses without a cause are 11 endpoints. Ten lost 2.01 to 2.28 ps of setup at SS in
parts of under 1 ps each, so the rule finds no part to explain: ``u_tile2`` ``next_k`` and
``next_v`` bits 42 and 51 and ``u_tile0/next_v[42]``, from ``u_band/kv_data``, and five
``u_stream_in`` slot registers from ``s_qd_tdata`` bits 29 and 54. The eleventh is ``scan_out[8]`` in shift-mode hold at
FF, which lost 17.5 ps through a smaller reconvergence credit of its clock paths and still has
more than the +12.83 ps above. None has a reason in eco/timing_reasons.txt; they stay listed
here and in the README.

The worst hold on sign-off's extraction is the input path from ``s_qd_tdata[62]`` into
``u_stream_in/g_slot[1].low[62]``, +0.50 ps in B9 and +0.24 ps in the ECO'd top, where sign-off's own
runs gave the whole design +4.94 and +5.01 ps. The difference lies in the port delays'
reference. The constraints count them from the register nearest the mean clock arrival, and
in the flat session that mean is taken over the registers of both levels, most of them in the
tiles: one session at FF on the ECO'd top (``report_checks -path_delay min -format
full_clock_expanded`` on this path) showed the reference
``u_tile4/u_delay/g_entry[1].g_part[1].value[5]$_DFF_P_/CLK`` at 311.1 ps, where sign-off,
which times the tiles by their views, takes the top's own port registers' mean, 352.2 ps. The
input's data therefore arrives about 41 ps earlier in the flat session than in sign-off, and
its port paths should read about that much less hold. This is reasoned from the reference's
arrival; the path's own slack in sign-off was not read. Input-port hold in the flat sessions,
here and in ``make flat-timing-final``, is pessimistic for this reason. The new wire reads +201.1 ps of setup at SS and +217.7 ps of hold at FF on this
extraction.

Own checks on the ECO'd top
---------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func
     - SS setup +21.7 ps, hold +23.3 ps; FF setup +257.1 ps, hold +7.8 ps; 16 one-cycle groups met
   * - flat timing, shift
     - SS setup +3180.0 ps, hold +23.3 ps; FF setup +4110.7 ps, hold +7.8 ps
   * - register skew, both levels
     - 94.8 ps at SS, 48.4 ps at FF over 66,467 sinks (at most 100 ps)
   * - scan shift
     - 37 chains pass; top chains 32 to 36 of 3,457, 3,425, 3,425, 3,425 and 75 flops
   * - four-state reset, stall and p/ds checks
     - pass; 12 bench runs with the checks bound in
   * - RETIRE_WAITS proof and faulty copies
     - proof by induction passes; 11 faulty copies fail as expected (runs/eco1-bench.rst)
   * - utilization, outline, channels
     - 54.2% of the L, 745.2 x 372.6 um, channels 9.87 to 9.92 um
   * - SLVT share
     - 6.87% (5,345 of 77,753 cells)
   * - hold buffers
     - 13,139, five more than B9, all ending at scan inputs

Sign-off
--------

``signoff run signoff/sanya_atb_eco1.toml -j 8`` on the last run, started at 15:57 UTC, ended
SIGNOFF FAIL: 30 checks passed and record failed.

::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sanya_atb_eco1: run once with --record, and commit it
    figures: ... synth_cells=46465 ... cell_area_um2=11230 ... power_mw=310.12 ... setup_slack_ns=0.012429 hold_slack_ns=0.00501

The passed checks include drc, frozen (7 of 7 items; cells added 425, removed 151, resized 0,
moved 0, nets rerouted 1,009), goals (8 of 8), parasitics, slack (42 of 42), clocks, lvs, ir,
mutants and coverage. The level needed one run with --record, whose row in runs/signoff.csv is
then committed.

That run was ``signoff run signoff/sanya_atb_eco1.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record -j 6``, the checks
that give the recorded figures, on the same build. It started at 18:35 and ended at 19:01 UTC
on 2026-12-23 with SIGNOFF PARTIAL: 8 checks passed and record wrote 14 figures, which equal
the whole run's (commit 3887a0c)::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_block_pair_cycles=1024 synth_cells=46465 ... cell_area_um2=11230 wire_length_um=1.8318e+06 power_mw=310.12 period_ns=1.0416 setup_slack_ns=0.012429 hold_slack_ns=0.00501 timed_endpoints=68163 exceptions=21 excepted_endpoints=5239 max_delays_ns=13.125

The level's whole run with that row committed is the release run (runs/release-1.1.rst).
