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

Both levels are signed off: the tile's whole sign-off run and the top's each said
SIGNOFF PASS (runs/signoff-tile.rst, runs/signoff-top.rst), and the project's own checks pass
on the same layouts (runs/own-checks.rst). RTL freeze: commit b8c5493. Figures come from the
runs named in the table, on the routed tile T4 and the routed top B9, whose layouts are built
by commit a27c82b's flow and are unchanged since; the top's passing run was made at commit
5b62881. `make signoff` from a clean checkout of commit d49d5ab rebuilt both levels to the same
layouts and gave SIGNOFF PASS at both with every own check passing (runs/make-signoff.rst).
runs/ has the records, and runs/signoff.csv the sign-off figures.

| target (requirements) | measured | run |
|---|---|---|
| sign-off of the tile | SIGNOFF PASS, 26 checks | whole run on T4 (runs/signoff-tile.rst) |
| sign-off of the top | SIGNOFF PASS, 29 checks, DRC and the tile's level included | whole run on B9 (runs/signoff-top.rst) |
| 960 MHz at SS, tile | setup +43.96 ps, hold +9.6 ps | tile sign-off |
| 960 MHz at SS, top | setup +10.7 ps, hold +4.9 ps over func and shift at SS and FF | top sign-off |
| flat timing, both one-cycle paths | func SS setup +21.7 ps, hold +21.7 ps; FF setup +256.1, hold +7.7; stall and p/ds of every tile at least +167 ps at SS | `make flat-timing-final` on B9 with T4 |
| skew across the hierarchy, at most 100 ps | 94.8 ps at SS, 48.4 ps at FF (registers of both levels) | `make clock-skew` on B9 |
| utilization 52% top, 58% tile | 54.2% of the L, 64.6% of the tile's core (routed) | `make check-final-top check-final-tile` |
| tile channels, at most 10 um | 9.87 to 9.92 um | same |
| SLVT, at most 28% | 6.86% top, 7.17% tile | same |
| static IR drop, 2% top and 1% tile per rail | top passed sign-off's ir at 2% (bump feeds, SRAMs at Liberty power plus 12 or 4 mW); own check 1.86% VDD, 1.71% VSS at the workload; tile 0.37% VDD, 0.39% VSS (own check at the workload, fed from the top's M6 straps) | top sign-off, `make ir-drop` |
| throughput: block pair in 1,024 cycles, within 3% | 1,024 cycles (goal at most 1,054) | bench, `FIGURE block_pair_cycles` |
| tile about 26,000 cells | 23,700 at synthesis (ELEMS_PER_CYCLE = 4), 28,831 routed with fill | tile sign-off |
| top about 16,000 cells plus SRAMs | 46,017 at synthesis, 13,783 of them registers (46,041 instances with the tiles and SRAMs) | top sign-off size, flow synthesis |
| all levels, about 224,000 cells | 235,296 (eight tiles and the top at synthesis) | top sign-off levels |
| power at the sustained workload | top 310.1 mW with the SRAMs' IR estimates (sign-off power); tile 10.76 mW | sign-off power |
| scan shift through every chain | 37 chains at the top, 4 in the tile, all pass | `make scan-shift-top scan-shift-tile` |
| mutants, at least 85% | 29 of 30 top, 28 of 30 tile; 20 of 20 in control logic at both | sign-off mutants (runs/mutants.rst) |
| coverage, 90% lines and branches | top 99.4% and 99.3%, tile 99.3% and 99.1% | sign-off coverage |
| router violations | 0 at both levels | flow logs of T4, B9 |

Open items:

- The locked planned cell counts (52,000 tile, 32,000 top) are twice the requirements'
  estimates (26,000, 16,000) (signoff/pending). The top's real count is 46,017 at synthesis,
  since its memory side and the stall and broadcast registers sit at the top.
- The bench's runs take 21.4 to 27.3 s of simulation in sign-off, depending on the load
  beside them, over the 20 s aimed at.
- The equivalence of the RTL and the final netlists rests on 20,000 random cycles, not on a
  proof, for 129 of 47,730 compare points at the top and 61 of 19,835 in the tile (sign-off
  rtl).
- The crossing check takes the reset's reach past its synchronizers, into registers, clock-gate
  enables and the band store's and stager's SRAM inputs, on the written reasons in
  signoff/sanya_atb.toml, without proof.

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
