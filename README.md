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
east end. The routed tile is in doc/atb_tile.png (`make doc-pictures`).

## Results

Release 1.0 is commit 7a71dc2 of main (runs/releases.rst names each release by its commit). Every figure below comes from the release
run on that commit, `make THREADS=8 signoff` from a clean checkout followed by
`signoff run ... --release` on the tile and the top (runs/release-1.0.rst), unless the run
column names another. "Release sign-off" is the `--release` run of that level, and "own
check" the named make target of the same `make signoff`. The layouts are the routed tile T4
and top B9.

| target (requirements) | measured | run |
|---|---|---|
| sign-off of the tile and the top | SIGNOFF PASS at both levels: tile 28 checks, top 30 checks, with signoff/pending empty | release sign-off of each level |
| core clock 960 MHz at SS (0.63 V, 100 C), tile | setup +43.96 ps at SS, hold +9.6 ps at FF | tile release sign-off |
| core clock 960 MHz at SS, hold also at FF, top | setup +10.7 ps at SS, hold +4.9 ps at FF, over func and shift | top release sign-off |
| register-port clock 200 MHz, asynchronous | timed in func at SS, TT and FF within the slacks above; crossings bounded to one core period | top release sign-off (slack, crossings) |
| uncertainty 30 ps setup, 8 ps hold | in every mode's SDC; sign-off's sdc check holds them at 3 corners | release sign-off of each level |
| skew across the hierarchy, at most 100 ps | 94.8 ps at SS, 48.4 ps at FF over the registers of both levels; 63.8 ps at TT | `make clock-skew`; TT from `make clock-insertion` on the same layouts (doc/integration.rst) |
| port budgets: K/V 40%, Q/dO 45%, retire 50% (outside the block), register port 40% | held by the SDC at every corner; worst port paths +10.7 ps setup (`m_ret_tready`, SS), +13.2 ps hold (`s_qd_tdata`, FF); port registers within 31.9 ps of the mean arrival (at most 52.1) | top release sign-off (sdc, slack, clocks); port groups by `make integration-ports` from the whole run on B9 |
| throughput: block pair in 1,024 cycles, within 3% | 1,024 cycles (goal at most 1,054) | top release sign-off, bench `FIGURE block_pair_cycles` |
| tile about 26,000 cells (ELEMS_PER_CYCLE = 4) | 23,700 at synthesis (planned 26,000) | tile release sign-off (size) |
| top about 46,000 cells plus the SRAMs (planned size as corrected) | 46,017 at synthesis, 13,783 of them registers | top release sign-off (size) |
| all levels, about 224,000 cells | 235,296 (eight tiles and the top at synthesis) | top release sign-off (levels) |
| utilization 58% tile, 52% top | outlines sized at 58% and 52% of the scan netlist; 64.6% of the tile's core and 54.2% of the L after routing | `make check-final-tile check-final-top` |
| outline: 2:1 with the northeast quarter notched | top 745.2 x 372.6 um, notch 372.6 x 186.3 um, box 277,661.5 um2 (goal 272,000 to 283,000); tile 107.73 x 69.66 um, 7,504.5 um2 (goal 7,350 to 7,660) | release sign-off (placement, goals) |
| plain channels between tiles, at most 10 um | 9.87 to 9.92 um | `make check-final-top` |
| layers: tiles to M5, top to M7, M8 and M9 power | 0 signal nets above M5 in the tile and above M7 at the top | release sign-off (routing) |
| static IR drop 3% per rail, shared 2% top and 1% tile | top 1.63% VDD, 1.53% VSS at the bump feeds (sign-off), 1.86% and 1.71% (own check); tile 0.18% and 0.17% (sign-off), 0.37% and 0.39% fed from the top's straps (own check) | release sign-off (ir); `make ir-drop` |
| SLVT at most 28% of cells | 7.17% tile, 6.86% top | `make check-final-tile check-final-top` |
| flat timing of both one-cycle paths | func SS setup +21.7 ps, hold +21.7 ps; FF setup +256.1 ps, hold +7.7 ps; stall and p/ds into every tile at least +167 ps at SS | `make flat-timing-final` |
| stall holds the block within 3 cycles; p/ds reach every tile the next cycle | checked at every edge in every bench run (12 runs) | `make stall-checks` |
| power at the sustained workload (estimate) | top 310.1 mW with the SRAMs' estimates for IR analysis; tile 10.76 mW | release sign-off (power) |
| mutants, at least 85% (70% in control logic) | top 29 of 30, tile 28 of 30; 20 of 20 in control logic at both | release sign-off (mutants; runs/mutants.rst) |
| coverage, 90% lines and branches | top 99.4% and 99.3%, tile 99.3% and 99.1% | release sign-off (coverage) |
| scan shift through every chain | 37 chains at the top, 4 in the tile, all pass | `make scan-shift-top scan-shift-tile` |
| DRC and router violations | 0 DRC and 0 router violations at the top, 0 and 0 in the tile | release sign-off (drc, routing) |
| hand-off views | GDS, LEF, Liberty at SS, TT, FF, netlist, SPEF, resolved SDC per mode, reports; every view read once (24 checks); revision 1.1's views carry sign-off's SPEF and the registers' clock-tree paths (43 checks, runs/views.rst) | `make views` after the release runs |

## Revision 1.1

Revision 1.1 adds the read-only register RETIRE_WAITS at 0x2C: the core cycles of a pass in
which `m_ret_tvalid` is 1 and `m_ret_tready` is 0 at the pins, counted two cycles after the pin
cycle (doc/interface.rst). It was made by a functional ECO on the routed top B9, as
doc/plan.rst describes: the 1.0 sources and flow are unchanged and still rebuild T4 and B9,
the RTL and testbench changes are patches in eco/, and `make eco1` synthesizes the patched
copy, copies the changed registers' cones into a copy of B9, places, clocks, stitches,
repairs and routes only the new logic. The tile is unchanged. The figures below come from the
ECO'd top built by commit bf2dde5 and its whole sign-off and own checks (runs/eco1.rst,
runs/eco1-bench.rst). Revision 1.1 is not released: its release run (`make signoff` from a
clean checkout, `--release` on the three levels, `make views`) has not been made.

| figure | ECO'd top | B9 (1.0), where it differs |
|---|---|---|
| sign-off | SIGNOFF FAIL: 30 checks passed (drc, frozen, goals, parasitics, slack, clocks, lvs, ir, mutants and coverage among them), and record failed because runs/signoff.csv has no row for the level yet (a run with --record is needed) | SIGNOFF PASS, 30 checks |
| setup at SS, hold at FF (sign-off) | +12.4 ps, +5.0 ps; power 310.1 mW | +10.7 ps, +4.9 ps; 310.1 mW |
| ECO goals (sign-off frozen) | cells added 425 (at most 500), removed 151 (200), moved 0 (0), resized 0 (0), nets rerouted 1,009 (1,200); ports, pins, pin order, outline, placement and clock tree kept but for the listed exceptions | |
| the retire-wait wire | 513.5 um with 7 repeaters, setup +197.7 ps at SS, hold +217.3 ps at FF (`make eco1-compare`) | |
| path by path against B9 | worst setup at SS unchanged (+21.66 ps flat), worst hold at FF +7.77 ps; 1,167 endpoints lost over 2 ps of setup (the worst of them now +66.4 ps) and 18 of hold (+14.7 ps), each with its cause (`make eco1-compare`) | |
| flat timing of both one-cycle paths | func SS setup +21.7 ps, hold +23.3 ps; FF setup +257.1 ps, hold +7.8 ps; 16 one-cycle groups met | SS hold +21.7 ps, FF setup +256.1 ps, hold +7.7 ps |
| skew across the hierarchy | 94.8 ps at SS, 48.4 ps at FF over 66,467 sinks | 66,433 sinks |
| scan chains of the top | 3,457, 3,425, 3,425, 3,425 (clk_core) and 75 (clk_csr), all shifted | 3,425, 3,425, 3,425, 3,423 and 75 |
| cells | 46,489 at synthesis (same count of the synthesis log), 77,753 after layout, SLVT 6.87% | 46,041, 77,479, 6.86% |
| hold buffers | 13,139 (`make hold-buffers-eco1`) | 13,134 |
| RETIRE_WAITS tests | bench count against the pins in every pass of every run, per-edge checker, saturation proved by induction, 11 faulty copies each caught (`make eco1-faults`) | |
| mutants, coverage | sign-off mutants and coverage passed; 29 of 30 mutants killed, 20 of 20 in control logic; 99.41% lines, 99.28% branches (runs/eco1-bench.rst) | |
| static IR drop (own check) | top 1.86% VDD, 1.71% VSS; tile under it 0.37% and 0.39% | |

## Status

Release 1.0 is signed off: the release run gave SIGNOFF PASS at both levels, with the release
bars and signoff/pending empty, and every own check passed (runs/release-1.0.rst). The RTL is
frozen at commit b8c5493. Closed in this release:

- The locked limits now plan 26,000 cells for the tile and 46,000 for the top, and hold the
  outline as a goal on the die area at both levels. Both goals pass (runs/limits-corrected.rst).
- Review findings R3-1 to R3-5 (doc/design_review.rst): a self-contained hand-off SDC for
  each level and mode (runs/views.rst), checks of requirement 8 on the stall and the p/ds
  broadcast at every edge (runs/stall-assertions.rst), no tool named outside tools/, the
  specification brought to the final layouts, and a bench run for each reset crossing reason.
- The hand-off views (`make views`) and the integration notes (doc/integration.rst).

Closed for revision 1.1: RETIRE_WAITS with its tests, the ECO stage and its sign-off
configuration with bounds, the path-by-path comparison with B9, `make signoff` over the tile,
the 1.0 top and the ECO'd top with the own checks on both tops, and review findings E1 and R4-1
to R4-4 (doc/design_review.rst): the top's timing views give the registers' insertion delay as
their clock-tree paths, within 0.12 ps of flat timing, and the hand-off carries the SPEF that
sign-off timed at each corner, with which the views give sign-off's slacks within 0.9 ps
(runs/views.rst).

Open items, each with its figure:

- The ECO'd top's whole sign-off on the working build passed 30 checks and failed only record,
  since runs/signoff.csv held no row for the level. The row is now committed, from a run with
  --record on the checks that give the recorded figures (runs/eco1.rst); no whole run with it
  is recorded here yet.
- Revision 1.1 is not released. Its release run (`make signoff` from a clean checkout with an
  empty build folder, `signoff run --release` on the tile, the 1.0 top and the ECO'd top, and
  `make views` on the ECO'd top) has not been made; the figures above come from whole
  sign-off runs on a working build.
- Hold repair left 13,134 buffers in B9 (1,088.8 um2, 9.7% of its standard-cell area and 17.0%
  of its cells; runs/top-final.rst) and 13,139 in the ECO'd top. 7,896 end at scan inputs,
  because the chains are stitched by location before the clock tree clusters their flops on
  different leaves, and 1,175 end at an SRAM input or one gate ahead of it, because the SRAMs'
  typical views ask 50 ps of hold while their clock pins lead the registers by only 18.2 ps at
  FF. The 1.0 layout keeps them; stitching by leaf after the tree and a larger SRAM clock lead
  were not tried.
- RETIRE_WAITS: a one-cycle lag shows only to the checker bound into the register block
  (`make stall-checks-eco1`), not to sign-off's bench, and counting outside BUSY only to the
  proof, which covers the register block alone. The bench's runs took 42 s in the ECO'd top's
  sign-off, over its 40 s.
- The path-by-path comparison with B9 uses the flow's extraction, not sign-off's.

- The bench's runs take 21.5 to 29.1 s of simulation in the four sign-off runs of the release
  run, over the 20 s aimed at.
- The equivalence of the RTL and the final netlists rests on 20,000 random cycles, not on a
  proof, for 129 of 47,730 compare points at the top and 61 of 19,835 in the tile (sign-off rtl).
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
- Only the functional and shift modes are constrained: scan capture is not timed, and the
  project has no test patterns.
- In the views' shift mode, plain OpenSTA sessions pass only the falling edge through the kit's
  clock gates under `scan_en`, so shift-mode hold read there leaves the gated registers out; the
  view-reading check lists it beside sign-off's and does not judge it (runs/views.rst).
- Every SRAM figure (timing through the SRAMs, their clock arrival and power, and the drops
  that follow) rests on typical-only views and is an estimate.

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
    make ci                # the landing checks (the test command)

`make ci` runs the model's self-check, sign-off's function checks with mutants on the top and
on the tile, both levels through placement with the layout checks, the equivalence of the
tile's placed netlist, `signoff --early` on both levels, the four-state reset simulation and
the stall and p/ds checks over every bench run, and for revision 1.1 the patched copy's
function checks with mutants, its four-state reset and stall checks, and its faulty copies. Pin the thread count (`THREADS=8`): at a fixed count the layouts repeat exactly.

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
