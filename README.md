# Sanya-ATB

Sanya-ATB is the sliding-window attention backward engine of a training accelerator's compute
core. For each head of dimension 64 it computes dK and dV of causal sliding-window attention,
query-major in 16-row blocks over an eight-block band, from K, V, Q, dO, L and D streamed in on
the west edge, and retires FP32 dK and dV on the south edge. It is an ASAP7 hard macro at
960 MHz: eight hardened `atb_tile` instances (dot and update units for 8 head elements each)
and a top, `sanya_atb`, with the query stager, band store, softmax-gradient unit, circular
partial-sum buffer, retire output, sequencer, stall register, register block and 16 SRAMs,
on an L-shaped outline whose northeast quarter is left to the core's matrix engine.

![Routed top](doc/sanya_atb.png)

The routed top: tiles 0 to 3 in the north arm and 4 to 7 in the east arm around the inner
corner, the band store and partial-sum banks 0 and 1 at the west end, banks 2 and 3 at the
east end. The routed tile is in doc/atb_tile.png. Both pictures are made by
`make doc-pictures`.

## Status

Figures come from commit 3ba409d and the runs named in the table; runs/ has the records.
Nothing is signed off yet: no whole `signoff` run has said SIGNOFF PASS at either level.

| target (requirements) | measured | run |
|---|---|---|
| 960 MHz at SS, setup slack >= 0, top | +50.1 ps over func and shift, SS and FF | sign-off `--only slack,...` on B4 |
| hold >= 0 at FF and SS, top | +3.0 ps | same |
| flat timing, both one-cycle paths | func SS setup +29.7 ps, hold +2.1 ps; FF setup +270.9, hold +1.2; stall and p/ds of every tile >= +199 ps at SS | `make flat-timing-final` on B4 with T4 |
| skew across the hierarchy <= 100 ps | 83.3 ps at SS, 44.7 ps at FF (registers of both levels) | `make clock-skew` on B4 |
| utilization 52% top, 58% tile | 54.1% of the L, 64.6% of the tile's core (routed) | `make check-final-top check-final-tile` |
| tile channels <= 10 um | 9.87 to 9.92 um | same |
| SLVT <= 28% | 7.37% top, 7.17% tile | same |
| static IR drop 3% per rail (2% top, 1% tile) | open: see below | `make ir-drop` |
| throughput: block pair in 1,024 cycles, within 3% | 1,024 cycles (goal at most 1,054) | bench, `FIGURE block_pair_cycles` |
| tile about 26,000 cells | 23,670 at synthesis (ELEMS_PER_CYCLE = 4), 28,831 routed with fill | sign-off size on T4 |
| top about 16,000 cells plus SRAMs | 46,041 at synthesis, 76,536 placed with fill | synthesis log, sign-off placement on B4 |
| scan shift through every chain | 37 chains at the top, 4 in the tile, all pass | `make scan-shift-top scan-shift-tile` |
| router violations | 0 at both levels | flow logs of T4, B4 |

Open items:

- Static IR drop. The own check, fed at bump points and at the timer's default activity,
  reads 1.57% in the tile and 5.8 to 6.5% at the top. The power grid of the top is being
  reworked.
- Mutants at both levels below 85% (signoff/pending); better tests are being written.
- The locked planned cell counts (52,000 tile, 32,000 top) are twice the requirements'
  estimates (26,000, 16,000); the top's real count is about 46,000 at synthesis, since its
  memory side and the stall and broadcast registers sit at the top.
- No whole sign-off run yet; runs/signoff.csv has no row.

## Building

Needs the installed synthesis, layout and simulation tools (tools/README.rst names them, their
versions and which runs each step), OpenROAD, KLayout, the ORFS asap7 platform in
`$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.

    ln -s /var/cache/sanya-atb/build build   # optional: keep results outside the checkout
    make tile top          # both levels to GDS
    make views             # hand-off views in build/views/{atb_tile,sanya_atb}
    make signoff           # both levels, the own checks, then sign-off on the tile and the top
    make ci                # the landing checks (the test command)

`make ci` runs the model's self-check, sign-off's function checks with mutants on the top and
on the tile, both levels through placement with the layout checks, the equivalence of the
tile's placed netlist, `signoff --early` on both levels and the four-state reset simulation.

## Layout of the repository

- rtl/: the design, one module per file; macros/: the SRAM models
- tb/: the top testbench and the simulation helpers; tests/cases/: cases written by model/
- constraints/: SDC by level and mode; flow/: the layout scripts by level and stage
- scripts/: the own checks; signoff/: the sign-off configurations and pending items
- doc/: the specification (plan.rst), the interface (interface.rst), the design review table
  (design_review.rst); runs/: run records
