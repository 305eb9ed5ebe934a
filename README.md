# Sanya-ATB

Sanya-ATB is the sliding-window attention backward engine of a training accelerator's compute
core. For each head of dimension 64 it computes dK and dV of causal sliding-window attention,
query-major in 16-row blocks over an eight-block band, from K, V, Q, dO, L and D streamed in on
the west edge, and retires FP32 dK and dV on the south edge. It is an ASAP7 hard macro at
960 MHz: eight hardened `atb_tile` instances (dot and update units for 8 head elements each)
and a top, `sanya_atb`, with the query stager, band store, softmax-gradient unit, circular
partial-sum buffer, retire output, sequencer, stall register, register block and 16 SRAMs,
on an L-shaped outline whose northeast quarter is left to the core's matrix engine. The chip
places 64 of them; doc/integration.rst has the notes for doing so.

![Routed top](doc/sanya_atb.png)

The routed top: tiles 0 to 3 in the north arm and 4 to 7 in the east arm around the inner
corner, the band store and partial-sum banks 0 and 1 at the west end, banks 2 and 3 at the
east end. The routed tile is in doc/atb_tile.png (`make doc-pictures`); the revision 1.2
layouts, T5 at commit 6f564e9 and B10 at commit 62a1098, in doc/atb_tile_r12.png and doc/sanya_atb_r12.png
(`make doc-pictures-r12`).

## Results

Release 1.1 is commit 3887a0c of main (runs/releases.rst names each release by its commit).
Every figure below comes from its release run, `make THREADS=8 signoff SIGNOFF_FLAGS=--release`
in a fresh clone with an empty build folder, in which each level's sign-off run was its
`--release` run, with signoff/pending empty (runs/release-1.1.rst), unless the run column names
another. "Release sign-off" is that run of the level, and "own check" the named make target
of the same `make signoff` (runs/release-1.1.rst). Later commits on main change only records
and documents. The layouts are the routed tile T4, the 1.0 top B9 and the ECO'd
top, which is B9 with the functional ECO of revision 1.1 and is the top handed off. The 1.0
column gives B9's figure where it differs; B9's figures in this run equal those of release 1.0
(runs/release-1.0.rst).

| target (requirements) | measured, release 1.1 (ECO'd top) | 1.0 (B9), where it differs | run |
|---|---|---|---|
| sign-off of the tile and the top | SIGNOFF PASS at all three levels with the release bars and signoff/pending empty: tile 28 checks, 1.0 top 30, ECO'd top 31 | | release sign-off of each level |
| core clock 960 MHz at SS (0.63 V, 100 C), tile | setup +43.96 ps at SS, hold +9.6 ps at FF | | tile release sign-off |
| core clock 960 MHz at SS, hold also at FF, top | setup +12.4 ps at SS, hold +5.0 ps at FF, over func and shift | +10.7 ps, +4.9 ps | top release sign-off |
| register-port clock 200 MHz, asynchronous | timed in func at SS, TT and FF within the slacks above; crossings bounded to one core period | | top release sign-off (slack, crossings) |
| uncertainty 30 ps setup, 8 ps hold | in every mode's SDC; sign-off's sdc check holds them at 3 corners | | release sign-off of each level |
| skew across the hierarchy, at most 100 ps | 94.8 ps at SS, 48.4 ps at FF over the registers of both levels (66,467 sinks) | 66,433 sinks; 63.8 ps at TT (`make clock-insertion`) | `make clock-skew-eco1`, `make clock-skew` |
| port budgets: K/V 40%, Q/dO 45%, retire 50% (outside the block), register port 40% | held by the SDC at every corner; worst setup path +12.4 ps (`m_ret_tready` into `u_retire/count[0]`, SS); port registers within 31.8 ps of the mean arrival (at most 52.1) | +10.7 ps; 31.9 ps | top release sign-off (sdc, slack, clocks) |
| throughput: block pair in 1,024 cycles, within 3% | 1,024 cycles (goal at most 1,054) | | top release sign-off, bench `FIGURE block_pair_cycles` |
| tile about 26,000 cells (ELEMS_PER_CYCLE = 4) | 23,700 at synthesis (planned 26,000) | | tile release sign-off (size) |
| top about 46,000 cells plus the SRAMs (planned size as corrected) | 46,465 at synthesis, 13,817 of them registers | 46,017, 13,783 | top release sign-off (size) |
| all levels, about 224,000 cells | 235,744 (eight tiles and the top at synthesis) | 235,296 | top release sign-off (levels) |
| utilization 58% tile, 52% top | outlines sized at 58% and 52% of the scan netlist; 64.6% of the tile's core and 54.2% of the L after routing | | `make check-final-tile check-final-eco1` |
| outline: 2:1 with the northeast quarter notched | top 745.2 x 372.6 um, notch 372.6 x 186.3 um, box 277,661.5 um2 (goal 272,000 to 283,000); tile 107.73 x 69.66 um, 7,504.5 um2 (goal 7,350 to 7,660) | | release sign-off (placement, goals) |
| plain channels between tiles, at most 10 um | 9.87 to 9.92 um | | `make check-final-eco1` |
| layers: tiles to M5, top to M7, M8 and M9 power | 0 signal nets above M5 in the tile and above M7 at the top | | release sign-off (routing) |
| static IR drop 3% per rail, shared 2% top and 1% tile | top 1.63% (sign-off), 1.86% VDD and 1.71% VSS (own check); tile 0.18% and 0.17% (sign-off), 0.37% and 0.39% fed from the top's straps (own check) | | release sign-off (ir); `make ir-drop-eco1` |
| SLVT at most 28% of cells | 7.17% tile, 6.87% top | 6.86% | `make check-final-tile check-final-eco1` |
| flat timing of both one-cycle paths | func SS setup +21.7 ps, hold +23.3 ps; FF setup +257.1 ps, hold +7.8 ps; 16 one-cycle groups met | SS hold +21.7 ps; FF setup +256.1 ps, hold +7.7 ps | `make flat-timing-final-eco1` |
| stall holds the block within 3 cycles; p/ds reach every tile the next cycle | checked at every edge in every bench run (12 runs) | | `make stall-checks-eco1` |
| power at the sustained workload (estimate) | top 310.1 mW with the SRAMs' estimates for IR analysis; tile 10.76 mW | | release sign-off (power) |
| mutants, at least 85% (70% in control logic) | top 29 of 30, tile 28 of 30; 20 of 20 in control logic at both | | release sign-off (mutants; runs/mutants.rst) |
| coverage, 90% lines and branches | top 99.41% and 99.28%, tile 99.3% and 99.1% | 99.4% and 99.3% | release sign-off (coverage) |
| scan shift through every chain | 37 chains at the top, 4 in the tile, all pass; top chains 32 to 36 of 3,457, 3,425, 3,425, 3,425 and 75 flops | 3,425, 3,425, 3,425, 3,423 and 75 | `make scan-shift-eco1 scan-shift-tile` |
| DRC and router violations | 0 DRC and 0 router violations at the top, 0 and 0 in the tile | | release sign-off (drc, routing) |
| hand-off views | GDS, LEF, Liberty and sign-off's SPEF at SS, TT and FF, netlist, resolved SDC per mode, reports; clock-tree paths of the top's views are the registers' insertion delay; every view read once (43 checks), slacks within 2 ps of sign-off's | the flow's SPEF, the layout tool's clock-tree paths, 24 checks | `make views` in the release run |

## Revision 1.1

Revision 1.1 adds the read-only register RETIRE_WAITS at 0x2C: the core cycles of a pass in
which `m_ret_tvalid` is 1 and `m_ret_tready` is 0 at the pins, counted two cycles after the pin
cycle (doc/interface.rst). It was made by a functional ECO on the routed top B9, as
doc/plan.rst describes: the 1.0 sources and flow are unchanged and still rebuild T4 and B9,
the RTL and testbench changes are patches in eco/, and `make eco1` synthesizes the patched
copy, copies the changed registers' cones into a copy of B9, places, clocks, stitches,
repairs and routes only the new logic. The tile is unchanged. Figures of the ECO itself, from
the same release run:

| figure | ECO'd top | run |
|---|---|---|
| ECO goals (sign-off frozen) | cells added 425 (at most 500), removed 151 (200), moved 0 (0), resized 0 (0), nets rerouted 1,009 (1,200); ports, pins, pin order, outline, placement and clock tree kept but for the listed exceptions | release sign-off (frozen, goals) |
| the retire-wait wire | 513.5 um with 7 repeaters, setup +197.7 ps at SS, hold +217.3 ps at FF | `make eco1-compare` |
| path by path against B9 (flow's extraction) | worst setup at SS unchanged (+21.66 ps flat), worst hold at FF +7.66 to +7.77 ps; 1,167 endpoints lost over 2 ps of setup (the worst of them now +66.4 ps) and 18 of hold (+14.7 ps), each with its cause | `make eco1-compare` |
| path by path on sign-off's extraction | setup unchanged (+27.96 ps), hold +0.50 to +0.24 ps at an input port path; 11 endpoints lost 2.0 to 2.3 ps (and one scan output 17.5 ps) without a cause the comparison finds (runs/eco1.rst) | one run by variables, not in `make signoff` |
| hold buffers by end pin | 13,139 (B9 13,134: 7,896 at scan inputs, 2,882 at flop D pins, 1,751 at gate inputs, 347 at SRAM inputs, 78 at ports; 261 buffers drive 278 SRAM pins) | `make hold-buffers-eco1`, `make hold-buffers` |
| RETIRE_WAITS tests | bench count against the pins after every pass of every run, per-edge checker, saturation proved by induction, 11 faulty copies each caught | `make eco1-faults`, sign-off bench |

## Revision 1.2, in progress

Revision 1.2 lays both levels out anew, tile T5 and top B10, with the function, register map
and abstract of 1.1, to recover what hold repair and ungated registers cost (doc/plan.rst,
section Revision 1.2). The chains are stitched after the clock tree, leaf by leaf, the SRAM
clock lead is set at FF, and the power patch (eco/power.patch, applied to a copy of its own
after the 1.1 patches) clocks the tile's dot unit through 28 clock gates. Not released. T5 was
built at commit 6f564e9 and B10 at commit 62a1098 (`make THREADS=8 tile-r12 top-r12`), and
each was signed off whole with `--record`; B10's own checks ran on the same build
(runs/r12-tile.rst, runs/r12-top.rst). B10-1 is B10's first build, before hold was left to
the extracted wires, the tiles of the inner corner got early clocks and the clock roots were
buffered to 1.1's port reference; B10 at 9c2cf94 is the build before the ECO stage moved the
port registers one by one.

| target | 1.1 | 1.2 | run |
|---|---|---|---|
| sign-off of the new tile | | SIGNOFF PASS, 28 checks, frozen against T4, power goal met | T5 sign-off |
| sign-off of the new top | | SIGNOFF PASS, 30 checks, frozen against the ECO'd top, power goal met | B10 sign-off |
| hold buffers, tile, at most 1,000 | 3,068 | 712 | `make hold-buffers-tile-r12` |
| hold buffers, top, at most 4,000 | 13,139 | 2,978 (9c2cf94 2,720; B10-1 4,572) | `make hold-buffers-top-r12` |
| power at the workload, tile, at most 9.7 mW | 10.76 mW | 8.247 mW | T5 sign-off |
| power at the workload, top, at most 300 mW | 310.1 mW | 289.84 mW (9c2cf94 289.92; B10-1 289.97) | B10 sign-off |
| setup at SS, hold at FF, tile | +43.96 ps, +9.62 ps | +31.95 ps, +7.28 ps | T5 sign-off |
| setup at SS, hold at FF, top | +12.4 ps, +5.0 ps | +20.9 ps, +5.3 ps (9c2cf94 +17.4, +6.8; B10-1 +29.3, +9.7) | B10 sign-off |
| skew across the hierarchy, at most 100 ps | 94.8 ps SS, 48.4 ps FF | 90.6 ps SS, 74.9 ps FF (9c2cf94 87.9 and 73.3; B10-1 111.6 and 73.7) | `make clock-skew-r12` |
| port reference (mean register arrival), within 10 ps of 1.1 | clk_core 627.4, 452.8, 352.3 ps; clk_csr 155.7, 113.8, 89.8 ps at SS, TT, FF | clk_core -2.79, -3.11, -3.49 ps; clk_csr +4.18, +5.23, +5.65 ps (9c2cf94: +1.42, +0.38, -0.74; -0.50, +1.30, +2.19) | `make port-reference-r12` |
| port registers' clock arrival, each within 10 ps of 1.1 | 986 on clk_core, 74 on clk_csr | clk_core -9.5 to +13.2 ps at SS, 2 beyond 10 ps, none at TT or FF; clk_csr within 6.3 ps (missed after three attempts; 9c2cf94: 502 beyond at SS, 285 at TT, 137 at FF) | `make port-registers-r12` |
| views' clock-tree paths within 10 ps of 1.1 | clk_core 542.5 to 642.4 ps at SS, 394.8 to 464.0 at TT, 308.7 to 365.1 at FF (rising edge, 0 ps) | 576.1 to 661.4, 409.1 to 490.6, 312.8 to 389.9 ps: moved up to +33.5 ps for clk_core; clk_csr within 7 ps at 0 ps transition, up to 48.2 ps earlier at 318 ps (missed) | `make views-clock-compare-r12` |
| flat timing of both one-cycle paths | met | met: func SS setup +18.1 ps, hold +21.3 ps; FF setup +244.7 ps, hold +5.8 ps | `make flat-timing-final-r12` |
| scan chains, inversion kept | | all 37 kept; top 3,431, 3,439, 3,435, 3,427, 75; tile 1,644, 1,628, 1,658, 1,659; shift through all 37 | `make scan-parity-r12 scan-shift-top-r12` |
| cells at synthesis, tile and top | 23,700 and 46,465 | 20,837 and 47,189 | T5 and B10 sign-off (size) |
| standard cells after layout, tile and top | 28,863 and 77,753 | 23,439 and 69,006 | `make hold-buffers-tile-r12`, `make hold-buffers-top-r12` |
| standard-cell area, tile and top | 4,694.9 and 11,230.3 um2 | 4,249.9 and 10,463.4 um2 | sign-off (placement) |
| SLVT share, tile and top | 7.17%, 6.87% | 6.11%, 12.30% | `make check-final-tile-r12 check-final-top-r12` |
| IR drop, top | 1.63% (sign-off); 1.86% VDD, 1.71% VSS (own check) | 1.53% (sign-off); 1.71% VDD and 1.70% VSS at the bump feeds (own check) | B10 sign-off (ir) |

## Status

Release 1.1 is signed off: its release run gave SIGNOFF PASS at the tile, the 1.0 top and the
ECO'd top, with the release bars and signoff/pending empty, and every own check passed on both
tops (runs/release-1.1.rst). Release 1.0 (commit 7a71dc2, runs/release-1.0.rst) stays as it
was. Closed in release 1.1:

- RETIRE_WAITS, with its tests, the ECO stage and its sign-off configuration with bounds, the
  path-by-path comparison with B9, and `make signoff` over the tile, the 1.0 top and the
  ECO'd top with the own checks on both tops (doc/plan.rst, runs/eco1.rst,
  runs/eco1-bench.rst).
- Review findings E1 and R4-1 to R4-4 (doc/design_review.rst). The top's timing views now give
  the registers' insertion delay as their clock-tree paths, within 0.12 ps of flat timing at SS,
  TT and FF, and the hand-off carries the SPEF that sign-off timed at each corner, with which
  the views give sign-off's slacks within 0.9 ps (runs/views.rst). Releases are named by
  commit, and the hold buffers are counted by a script of the project.

Open items, each with its figure:

- Hold repair left 13,134 buffers in B9 (1,088.8 um2, 9.7% of its standard-cell area and 17.0%
  of its cells; runs/top-final.rst) and 13,139 in the ECO'd top, mostly on scan links between
  clock leaves and at SRAM inputs. The 1.1 layouts keep them; revision 1.2 answers them below.
- RETIRE_WAITS: a one-cycle lag shows only to the checker bound into the register block
  (`make stall-checks-eco1`), not to sign-off's bench, and counting outside BUSY only to the
  proof, which covers the register block alone. The bench's runs took 42 s in the ECO'd top's
  sign-off, over its 40 s.
- The path-by-path comparison in `make eco1-compare` uses the flow's extraction. Run once on
  sign-off's, it failed its own rule on 11 endpoints that lost 2.0 to 2.3 ps of setup in parts
  of under 1 ps each and on `scan_out[8]`, whose shift hold lost 17.5 ps of reconvergence
  credit and keeps more than 12.8 ps; none has a written reason. On that extraction the flat
  session's worst hold is +0.24 ps (B9 +0.50 ps), on the input path from `s_qd_tdata[62]`,
  where sign-off gives the whole top +5.0 ps. That run's flat sessions counted port delays from
  the mean of both levels' registers; since revision 1.2 they take sign-off's reference
  (runs/r12-checks.rst).
- The bench's runs take 21.5 to 29.1 s of simulation in the four sign-off runs of release 1.0,
  over the 20 s aimed at.
- The equivalence of the RTL and the final netlists rests on 20,000 random cycles, not on a
  proof, for 129 of 47,730 compare points at the top and 61 of 19,835 in the tile (sign-off rtl
  at release 1.0).
- The crossing check takes the reset's reach past its synchronizers, into registers, clock-gate
  enables and the band store's and stager's SRAM inputs, on written reasons in
  signoff/sanya_atb.toml. Each reason names the bench run that shows it (``reset_writes``);
  none is proved.
- The stall and p/ds checks run in `make stall-checks` and not in sign-off's bench runs, since
  sign-off's bench may not reach inside the design.
- Three mutants survive, each equivalent at the ports (runs/mutants.rst): two were proved so,
  and the third (the tile's exact-path state machine resetting into ACCUMULATE) rests on a
  latency argument without proof.
- The hand-off abstract's SIZE is the bounding box of the L (745.2 x 372.6 um), as LEF has no
  other outline. Its obstructions leave the notch free, but the chip's floorplan must declare
  the notch free too (doc/integration.rst).
- In the views' shift mode, plain OpenSTA sessions pass only the falling edge through the kit's
  clock gates under `scan_en`, so shift-mode hold read there leaves the gated registers out; the
  view-reading check lists it beside sign-off's and does not judge it (runs/views.rst).
- The tile's own timing views keep the layout tool's clock-tree paths; they serve the top's
  timing, not the chip, and are not compared with anything.
- Only the functional and shift modes are constrained: scan capture is not timed, and the
  project has no test patterns.
- Every SRAM figure (timing through the SRAMs, their clock arrival and power, and the drops
  that follow) rests on typical-only views and is an estimate.

Revision 1.2 is not released. Closed on main, with the figures of the table above:

- T5, signed off (SIGNOFF PASS at `atb_tile_r12`, frozen against T4), with the power patch, the
  chains stitched after the tree and the hold margin of 8 ps stated with its reason
  (runs/r12-tile.rst).
- The 1.1 baseline measured by the project's scripts: hold buffers by cause and power by unit
  and group (runs/r12-baseline.rst).
- Findings P1 to P5 and R5-1 to R5-3 (doc/design_review.rst), and the own checks they need:
  the hold-buffer bound, power by group, the stitched chains in the landing checks, the chains'
  inversion, the port reference, the port registers and the views' clock-tree paths against 1.1's
  (runs/r12-checks.rst). `make signoff-r12` signs off T5 and B10 as release 1.2 will.
- B10 signed off whole at 62a1098 (SIGNOFF PASS at `sanya_atb_r12`, 30 checks, setup
  +20.9 ps, hold +5.3 ps, 289.84 mW), with the hold-buffer bound (2,978), the skew, flat
  timing, IR drop, scan shift and chain inversion met by its own checks, and the port reference
  of both clocks within 5.7 ps of 1.1's at every corner (runs/r12-top.rst).
- The ECO stage brings each port register back near its 1.1 clock arrival
  (flow/top/port_registers.tcl, two passes): beyond 10 ps at SS, TT and FF, 502, 285 and 137 of
  986 at 9c2cf94, 2, 0 and 0 at 62a1098 (runs/r12-top.rst, three attempts).
- The hand-off SDC names the register nearest the mean clock arrival at SS, TT and FF, each
  corner timed in a session of its own (runs/views.rst).

Open in revision 1.2 (signoff/pending lists the misses):

- B10's port registers (`make port-registers-r12`, finding P2), after three attempts: 2 of
  986 on ``clk_core`` stay beyond 10 ps at SS, ``u_stream_in/g_slot[3].u_gate``'s clock pin
  (+13.2 ps), which moves with the 128 registers below it and is already the slowest clock-gate
  cell, and ``u_stream_in/kv_beat[5]`` (+11.8 ps), which shares its leaf with two registers
  8 ps early; none at TT or FF (runs/r12-top.rst).
- The views' clock-tree paths (earliest and latest register of both levels) moved beyond the
  10 ps against 1.1's: ``clk_core`` up to +33.5 ps (the earliest at SS from 542.5 to 576.1 ps,
  the latest from 642.4 to 661.4 ps), since B10's tile registers lie later against the top's
  mean, which the root buffers hold near 1.1's; ``clk_csr``'s within 7 ps at a fast edge but
  up to 48.2 ps earlier at the table's 318 ps transition (runs/r12-top.rst).
- The hand-off views of T5 and B10 (`make views-r12`) were read in clean sessions: 39 of 43
  checks passed. Four slack comparisons lie beyond the 2 ps that the views must keep to
  sign-off: T5's shift-mode setup at SS and FF (4.81 and 3.59 ps apart) and B10's func setup at
  SS and TT (4.18 and 3.75 ps). One SDC serves all corners with one reference register, where
  sign-off takes a register of its own at each corner; T5's shift SDC needs a register outside
  the clock gates, and none lies nearer than 3.3 ps to the mean at every corner; B10's register
  at SS matches sign-off's midway but reaches its late arrival 4.09 ps later, and the tables
  that choose it hold midway arrivals only (runs/r12-top.rst).
- Hold buffers fed from input ports rose from 695 to 997 at B10, since the port-register step
  delayed input registers (up to about 33 ps at SS behind `u_kv_hold_gate`) back to their 1.1
  arrivals; the total, 2,978, stays within the 4,000 bound.
- The SRAMs' clock pins toggle every cycle, and their Liberty charges 2.58 mW an SRAM for it.
  A clock gate in each SRAM wrapper is worth about 34.5 mW at the workload's access rates
  (runs/r12-baseline.rst); it is not applied.
- Mutants on the patched RTL: 29 of 30 at the top and 28 of 30 in the tile. A new survivor in
  the top's control draw, the exact path's `resolved_valid` stuck at 1 in the flag update,
  changes the sticky bit only for an exact-path slice whose leading word is word 1 at a tie,
  which the locked cases don't reach; the tile's new survivor (a delay-line write select stuck
  at 1) is equivalent by argument only (runs/r12-tile.rst).
- The bench's runs take 54 to 56 s in the revision's sign-off runs, over sign-off's 40 s aim.
- The flat sessions read output ports 45 to 79 ps pessimistic against sign-off, because the
  layout tool takes the reference pin's early and late arrivals the other way round; a flat
  run in plain OpenSTA stopped on a crash (runs/r12-checks.rst).
- `make signoff` signs off the two 1.1 tops side by side (finding R5-2) but has not been run
  so; one top's run (B10-1) peaked at 29.8 GB, so two side by side may not fit the machine's 48 GB.
- The release run of 1.2 is not made.

## Building

Needs the installed synthesis, layout, simulation and equivalence tools (tools/README.rst
names them, their versions and which runs each step), OpenROAD, OpenSTA, KLayout, the ORFS
asap7 platform in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off:
only its SIGNOFF PASS signs a level off.

    ln -s /var/cache/sanya-atb/build build   # optional: keep results outside the checkout
    make tile top          # both levels to GDS
    make eco1              # revision 1.1: the patched copy, its synthesis and the ECO on B9 to GDS
    make views             # hand-off views in build/views/{atb_tile,sanya_atb}, then read once
    make signoff           # sign-off on the tile, the 1.0 top and the ECO'd top, the own checks on both tops, the views
    make signoff-r12       # revision 1.2: the 1.1 references, T5 and B10, their sign-off, own checks and views
    make ci                # the landing checks (the test command)

`make ci` runs the model's self-check, sign-off's function checks with mutants on the top and
on the tile, both levels through placement with the layout checks, the equivalence of the
tile's placed netlist, `signoff --early` on both levels, the four-state reset simulation and
the stall and p/ds checks over every bench run, and for revision 1.1 the patched copy's
function checks with mutants, its four-state reset and stall checks, and its faulty copies,
and for revision 1.2 the copy's function checks with mutants, its reset and stall checks, T5
through the tree and the stitch with its chains, equivalence and early sign-off, and B10 placed
with its layout check and early sign-off. Pin the thread count (`THREADS=8`): at a fixed count the layouts repeat exactly.

## Layout of the repository

- rtl/: the design, one module per file; macros/: the SRAM models
- tb/: the top testbench, its checkers and the simulation helpers; tests/cases/: cases written
  by model/, and faulty patches for the checks' own tests
- constraints/: SDC by level and mode; flow/: the layout scripts by level and stage
- scripts/: the own checks, the hand-off views and the integration tables; signoff/: the
  sign-off configurations and pending items
- doc/: the specification (plan.rst), the interface (interface.rst), the integration notes
  (integration.rst), the design review table (design_review.rst); runs/: run records
- eco/: the patches of revision 1.1 and the reasons file of its timing comparison
- tools/: everything that names a particular tool
