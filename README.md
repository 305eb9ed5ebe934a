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

The routed top B12: tiles 0 to 3 in the north arm and 4 to 7 in the east arm around the inner
corner, the band store and partial-sum banks 0 and 1 at the west end, banks 2 and 3 at the
east end. The routed tile is in doc/atb_tile.png (`make doc-pictures`); the revision 1.2
layouts, T5 at commit 6f564e9 and B10 at commit 62a1098, in doc/atb_tile_r12.png and doc/sanya_atb_r12.png
(`make doc-pictures-r12`).

## Results

The sources now hold release 1.1's function with the register-port repair (section below),
and `make tile top` lays them out as tile T4 and top B12. B12 is not released. Every figure
in the B12 column comes from the layouts built at commit 788c220 with `make THREADS=8 tile
top`, whose whole sign-off runs (the commands of `make signoff-tile` at 7 threads, then of
`make TILE_SIGNED=1 SIGNOFF_FLAGS=--record signoff-top` at 14) and own checks ran on the same
build (runs/b12.rst); later commits change records and documents, and the hand-off SDC's
choice of reference register (f98eb95), with which the views in the table were made. "Sign-off"
is that run of the level, and "own check" the named make target. The release 1.1 column is release 1.1
(commit 3887a0c: T4 and the ECO'd top, which is the 1.0 top B9 with the functional ECO of
revision 1.1), from its release run (runs/release-1.1.rst), where it differs.

| target (requirements) | B12 over T4 (commit 788c220) | release 1.1, where it differs | run |
|---|---|---|---|
| sign-off of the tile and the top | SIGNOFF PASS: tile 28 checks, top 29 checks | release runs with signoff/pending empty: tile 28, 1.0 top 30, ECO'd top 31 | sign-off of each level |
| core clock 960 MHz at SS (0.63 V, 100 C), tile | setup +43.96 ps at SS, hold +9.62 ps at FF | | tile sign-off |
| core clock 960 MHz at SS, hold also at FF, top | setup +32.33 ps at SS, hold +10.57 ps at FF, over func and shift | +12.4 ps, +5.0 ps | top sign-off |
| register-port clock 200 MHz, asynchronous | timed in func at SS, TT and FF within the slacks above; crossings 15 of 15 items, with each reset's entries narrowed to the registers it clears | one entry took every register from both resets | top sign-off (slack, crossings) |
| uncertainty 30 ps setup, 8 ps hold | in every mode's SDC; sign-off's sdc check holds them at 3 corners | | sign-off of each level |
| skew across the hierarchy, at most 100 ps | 88.7 ps at SS, 43.7 ps at FF over the registers of both levels (66,468 sinks) | 94.8 ps, 48.4 ps (66,467 sinks) | `make clock-skew` |
| port budgets: K/V 40%, Q/dO 45%, retire 50% (outside the block), register port 40% | held by the SDC at every corner; the worst setup at SS (+32.33 ps) runs from `m_ret_tready`, outputs keep +171.9 ps; port registers within 29.7 ps of the mean arrival in func (at most 52.1) | worst +12.4 ps; port registers within 31.8 ps of the mean | top sign-off (sdc, slack, clocks) |
| throughput: block pair in 1,024 cycles, within 3% | 1,024 cycles (goal at most 1,054) | | top sign-off, bench `FIGURE block_pair_cycles` |
| tile about 26,000 cells (ELEMS_PER_CYCLE = 4) | 23,700 at synthesis (planned 26,000) | | tile sign-off (size) |
| top about 46,000 cells plus the SRAMs | 46,298 (13,827 registers) at synthesis | 46,465 | top sign-off (size) |
| all levels, about 224,000 cells | 235,578 (eight tiles and the top at synthesis) | 235,744 | top sign-off (levels) |
| utilization 58% tile, 52% top | outlines sized at 58% and 52% of the scan netlist; 64.6% of the tile's core and 54.4% of the L after routing | | `make check-final-tile check-final-top` |
| outline: 2:1 with the northeast quarter notched | top 745.2 x 372.6 um, notch 372.6 x 186.3 um, box 277,661.5 um2 (goal 272,000 to 283,000), die and all 548 signal pins as 1.1's; tile 107.73 x 69.66 um, 7,504.5 um2 (goal 7,350 to 7,660) | | sign-off (placement, goals); runs/b12.rst for the pins |
| plain channels between tiles, at most 10 um | 9.87 to 9.92 um | | `make check-final-top` |
| layers: tiles to M5, top to M7, M8 and M9 power | 0 signal nets above M5 in the tile and above M7 at the top | | sign-off (routing) |
| static IR drop 3% per rail, shared 2% top and 1% tile | top 1.65% VDD and 1.63% VSS (sign-off), 1.93% and 1.90% (own check); tile 0.18% and 0.17% (sign-off), 0.37% and 0.39% fed from the top's straps (own check) | top 1.63% (sign-off), 1.86% and 1.71% (own check) | sign-off (ir); `make ir-drop` |
| SLVT at most 28% of cells | 7.17% tile, 8.22% top | 6.87% top | `make check-final-tile check-final-top` |
| flat timing of both one-cycle paths | func SS setup +21.1 ps, hold +21.0 ps; FF setup +242.1 ps, hold +9.4 ps; 16 one-cycle groups met; shift met | SS +21.7 ps, +23.3 ps; FF +257.1 ps, +7.8 ps | `make flat-timing-final` |
| stall holds the block within 3 cycles; p/ds reach every tile the next cycle | checked at every edge in every bench run (12 runs), RETIRE_WAITS against the pins too | | `make stall-checks` |
| power at the sustained workload (estimate) | top 310.6 mW with the SRAMs' estimates for IR analysis; tile 10.75 mW | top 310.1 mW; tile 10.76 mW | sign-off (power) |
| mutants, at least 85% (70% in control logic) | top 28 of 30 (93.3%), tile 28 of 30; 20 of 20 in control logic at both | top 29 of 30, tile 28 of 30 | sign-off (mutants; runs/mutants.rst) |
| coverage, 90% lines and branches | top 99.41% and 99.29%, tile 99.27% and 99.13% | top 99.41% and 99.28% | top sign-off (coverage) |
| scan shift through every chain | 37 chains at the top, 4 in the tile, all pass; top chains 32 to 36 of 3,434, 3,434, 3,434, 3,433 and 82 flops | 3,457, 3,425, 3,425, 3,425 and 75 | `make scan-shift-top scan-shift-tile` |
| DRC and router violations | 0 DRC and 0 router violations at the top, 0 and 0 in the tile (the deck on 570 of the top's 2,850 windows and 36 of the tile's 77) | | sign-off (drc, routing) |
| register-port faults R6-1 to R6-4 | each test fails on the sources before its mend and passes on B12 (runs/b11.rst, runs/b12.rst) | | sign-off (bench, crossings); `make reset-reach` |
| hand-off views | GDS, LEF, Liberty and sign-off's SPEF at SS, TT and FF, netlist, resolved SDC per mode, reports; every view read once, 43 of 43 checks, slacks within 1.41 ps of sign-off's; clock-tree paths of `clk_core` 570.4 to 666.2 ps at SS at 0 ps (doc/integration.rst) | 43 of 43 checks; `clk_core` 542.5 to 642.4 ps | `make views` |

Standard cells after layout: 83,191 at the top, of them 18,053 hold buffers (`make
check-final-top hold-buffers`; B11 77,848 and 13,825, the ECO'd top 77,753 and 13,139).

## Register-port repair

Four faults of the register block and its port, all in the top (doc/design_review.rst, rows
R6-1 to R6-4), were mended in the sources:

- STATUS reads DONE as `done | pass_done`, so a read in the cycle after BUSY falls returns
  DONE, not 0.
- A request held on `csr_req` through a register-port reset is not taken again until it has
  been 0; a core reset still lets a held request be taken as a new one.
- So is a request that the port had not taken yet but that stood at the first `clk_csr` edge
  at which the port saw its reset.
- The port side's reset reaches the register block's access enable, and the roughly 300
  registers behind it, only on a `clk_core` edge, through a plain synchronizer, so a write in
  flight is performed in full or not at all.

Each has a test that fails on the sources before its mend and passes after it: the tests
`status_end`, `reset_csr_held` and `reset_csr_raised` of the bench runs `registers` and
`reset_csr`, and the own check `make reset-reach` (every register that a reset reaches without
a clock edge is cleared by it or listed with a reason), whose self-test runs it on the RTL
before the repair. The
crossing entries of the sign-off configurations name the registers that each reset clears,
each with its reason. The interface and the integration notes give the handshake's new
timing (doc/interface.rst, sections Register port and Resets; doc/integration.rst, section
Register-port repair).

The top was laid out anew from the sources (B11 for the first three faults, B12 for the
request standing at a port reset), not by an ECO on the ECO'd top: the change reaches the
reset tree and the register block's enables, and the sources now carry revision 1.1's function
(eco/rtl.patch and eco/tb.patch are folded into rtl/ and tb/). B12 keeps 1.1's die and signal
pins, which the floorplan and placement read from flow/top/abstract_r11.def (written from the
ECO'd top by `make top-reference`). The clock-tree stage gives every SRAM tap a driver of at
least x6, and the ECO stage on the routed top repairs hold again on the extracted wires,
strengthens x1 drivers of long wires and puts early clock buffers ahead of one gate and two
tiles (runs/b11.rst, runs/b12.rst). The register-port checker of the specification's
testbench allows the withdrawal of a request held through a port reset, and the bench keeps it
armed throughout.

## Revision 1.1

Revision 1.1 added the read-only register RETIRE_WAITS at 0x2C: the core cycles of a pass in
which `m_ret_tvalid` is 1 and `m_ret_tready` is 0 at the pins, counted two cycles after the pin
cycle (doc/interface.rst). Release 1.1 made it by a functional ECO on the routed top B9
(doc/plan.rst; runs/eco1.rst, runs/eco1-bench.rst, runs/release-1.1.rst), whose figures are
in the table above. Its function is now part of the sources. The ECO's scripts and patches
stay in the tree, outside the build and CI, and run at commit 3887a0c: eco/rtl.patch,
eco/tb.patch, eco/timing_reasons.txt, flow/top/eco1.tcl, flow/top/flatten.tcl,
scripts/eco_cones.py, scripts/compare_slacks.py, scripts/endpoint_slacks.tcl,
scripts/path_deltas.tcl and signoff/sanya_atb_eco1.toml. RETIRE_WAITS's proof and faulty
copies now run on the sources (`make registers-proof registers-faults`).

## Revision 1.2, in progress

Revision 1.2 lays both levels out anew, tile T5 and top B10, with the function, register map
and abstract of 1.1, to recover what hold repair and ungated registers cost (doc/plan.rst,
section Revision 1.2). The chains are stitched after the clock tree, leaf by leaf, the SRAM
clock lead is set at FF, and the power patch (eco/power.patch, applied to a copy of the
sources) clocks the tile's dot unit through 28 clock gates. Not released. T5 was built at
commit 6f564e9 and B10 at commit 62a1098, from the sources before the register-port repair,
and each was signed off whole with `--record` (runs/r12-tile.rst, runs/r12-top.rst). The
revision's copy is now made from the repaired sources, and its references are the top that
`make top` builds (B12), so B10 and its figures below are to be made again on them; CI
builds the new copy to placement only. B10-1 is B10's first build, before hold was left to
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

Release 1.1 (commit 3887a0c, runs/release-1.1.rst) is the last release: its release run gave
SIGNOFF PASS at the tile, the 1.0 top and the ECO'd top with the release bars and
signoff/pending empty. Release 1.0 (commit 7a71dc2, runs/release-1.0.rst) stays as it was.

Closed on main since release 1.1:

- The register-port repair (doc/design_review.rst, rows R6-1 to R6-3): STATUS at a pass's end,
  a request held through a register-port reset, and the port side's reset reaching the core's
  enables without a `clk_core` edge. Each has a test that fails before the mend and passes
  after it; the crossing entries name the registers each reset clears (runs/b11.rst).
- A request that stands at the first `clk_csr` edge of a register-port reset (row R6-4) is
  held off until `csr_req` has been 0, like one that the port had taken; before, it was taken
  after the reset and its answer went to the requester's next request. Its tests fail on the
  sources before the mend and pass after it (runs/b12.rst).
- The register-port checker of the specification's testbench allows the withdrawal of a request
  held through a port reset; the bench no longer pauses it, and the pending row
  `csr_check_withdrawal` is gone.
- The sources carry release 1.1's function, and `make signoff` builds and signs off the tile
  and the top from them, with the top's own checks and the views. B12, the top so built, was
  signed off whole at 788c220 (SIGNOFF PASS, 29 checks, setup +32.33 ps, hold +10.57 ps),
  the tile again (SIGNOFF PASS, 28 checks), and every own check of `make checks-final` passed
  on it: flat timing, skew, scan shift at both levels, four-state reset, stall checks, both
  layout checks, IR drop, hold buffers and the RETIRE_WAITS proof (runs/b12.rst). `make views`
  on the same build wrote the hand-off views and read them, 43 of 43 checks passing, once the
  hand-off SDC's reference register was chosen by its early and late arrival (runs/b12.rst).
- Corrections of the interface, the specification and the integration notes: the streams'
  order and buffering, the retire output at a core reset, the rates on `s_qd_`, the power
  grid's pitches, the register port's timing, a request held through a port reset, SCALE's
  +0, a pass without work, when ERROR bits are set, the elements a `qd_data` beat carries and
  the delay line's round trips.

Open items, each with its figure:

- B12 is not released: the release run (`make THREADS=8 signoff SIGNOFF_FLAGS=--release` in a
  fresh clone) has not been made, and signoff/pending is not empty (revision 1.2's rows).
- Top chains 32 to 34 (non-inverting, each now of 3,434 flops) and chain 36 (82 flops,
  non-inverting) changed polarity against 1.1; the integration notes give every chain's length
  and polarity. The project has no test patterns that depend on it.
- B12 moves the port budgets' reference against 1.1 (the port registers' mean clock arrival,
  `clk_core` +18.8 ps and `clk_csr` +11.4 ps at SS) and the views' clock-tree paths of
  `clk_core` by up to +27.9 ps at SS. No target bounds these for the repair; revision 1.2's
  10 ps was not applied to B12 (doc/integration.rst).
- Hold repair left 18,053 buffers in B12 (B11 13,825, the ECO'd top 13,139), mostly on scan
  links between clock leaves and at SRAM inputs; the rise over B11 was not traced further
  (runs/b12.rst), and revision 1.2 answers such buffers below.
- The top's own IR check reads 1.93% on VDD, 0.07 points under the top's 2% share (B11 1.83%).
- The tests of the held request read two latency windows from the interface's rules, which
  state no such figure, and a write performed twice with the same value would pass them
  (runs/b12.rst).
- RETIRE_WAITS: a one-cycle lag shows only to the checker bound into the register block
  (`make stall-checks`), not to sign-off's bench, and counting outside BUSY only to the proof
  (`make registers-proof`), which covers the register block alone.
- The equivalence of the RTL and the final netlists rests on random cycles, not on a proof,
  for 125 of 47,862 compare points at the top and 160 of 19,835 in the tile (sign-off rtl on
  B12 and T4).
- The crossing check takes each reset's reach past its synchronizers on written reasons in
  signoff/sanya_atb.toml, now narrowed to the registers each reset clears; `make reset-reach`
  checks that every register so reached is cleared or listed, but no reason is proved.
- The stall and p/ds checks run in `make stall-checks` and not in sign-off's bench runs, since
  sign-off's bench may not reach inside the design.
- Three mutants survive in release 1.1's sign-off, each equivalent at the ports
  (runs/mutants.rst): two were proved so, and the third (the tile's exact-path state machine
  resetting into ACCUMULATE) rests on a latency argument without proof. B11's and B12's
  sign-off have a new survivor at the top, `core_rst_n` stuck at 1 in the core side's handshake reset. It
  changes nothing that outlasts the next `clk_core` edge, at which the core reset clears what
  it could reach, and rests on that argument without proof (runs/mutants.rst).
- Release 1.1's path-by-path comparison of the ECO'd top with B9 used the flow's extraction;
  run once on sign-off's, it failed its own rule on 11 endpoints and on `scan_out[8]` without
  written reasons (runs/eco1.rst). The comparison belongs to the ECO, which is out of the build.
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

Revision 1.2 is not released, and its layouts are to be made again on the repaired sources
(above). Closed on main before the repair, with the figures of its table:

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

Open in revision 1.2, as measured on B10 (signoff/pending lists the misses):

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
  that chose it held midway arrivals only (runs/r12-top.rst). The tables now hold early and
  late arrivals too, and the SDC's register is matched at both (commit f98eb95, which brought
  B12's views to 43 of 43); `make views-r12` was not run again with it.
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
- Revision 1.2's references now come from the top that `make top` builds (B12), while
  flow/top/port_registers_r11.tsv, the per-register arrivals that the port-register step and
  its check aim at, still holds the ECO'd top's; the two are to be brought together when the
  revision is laid out again.
- The release run of 1.2 is not made.


## Building

Needs the installed synthesis, layout, simulation and equivalence tools (tools/README.rst
names them, their versions and which runs each step), OpenROAD, OpenSTA, KLayout, the ORFS
asap7 platform in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off:
only its SIGNOFF PASS signs a level off.

    ln -s /var/cache/sanya-atb/build build   # optional: keep results outside the checkout
    make tile top          # both levels to GDS
    make views             # hand-off views in build/views/{atb_tile,sanya_atb}, then read once
    make signoff           # both levels, their sign-off, the top's own checks (checks-final), the views
    make signoff-r12       # revision 1.2: T5 and B10 over the top of make top, their sign-off, own checks and views
    make ci                # the landing checks (the test command)

`make ci` runs the model's self-check, sign-off's function checks with mutants on the top and
on the tile, both levels through placement with the layout checks, the equivalence of the
tile's placed netlist, `signoff --early` on both levels, the four-state reset simulation, the
stall and p/ds checks over every bench run, the RETIRE_WAITS faulty copies, the reset-reach
check with its self-test, and for revision 1.2 the copy's function checks with mutants, its
reset and stall checks, T5 through the tree and the stitch with its chains, equivalence and
early sign-off, and B10 placed with its layout check and early sign-off. Pin the thread count
(`THREADS=8`): at a fixed count the layouts repeat exactly.

## Layout of the repository

- rtl/: the design, one module per file; macros/: the SRAM models
- tb/: the top testbench, its checkers and the simulation helpers; tests/cases/: cases written
  by model/, and faulty patches for the checks' own tests
- constraints/: SDC by level and mode; flow/: the layout scripts by level and stage
- scripts/: the own checks, the hand-off views and the integration tables; signoff/: the
  sign-off configurations and pending items
- doc/: the specification (plan.rst), the interface (interface.rst), the integration notes
  (integration.rst), the design review table (design_review.rst); runs/: run records
- eco/: the power patch of revision 1.2; the patches of revision 1.1 and the reasons file of its
  timing comparison, which run at commit 3887a0c
- tools/: everything that names a particular tool
