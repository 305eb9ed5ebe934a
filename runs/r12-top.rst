Top B10
=======

B10 is the top of revision 1.2 over T5: the revision's sources, the ECO'd top's outline, pins
and floorplan, chains stitched after the clock tree, the SRAM clock lead set at FF, and hold
repaired last on the extracted wires. Its first build, B10-1, was made with ``make THREADS=8
top-r12`` (9 min 58 s) from commit 6f564e9 and signed off whole with ``signoff run
signoff/sanya_atb_r12.toml -j 7 --record``. B10 itself differs from it in the route and ECO
stages only (section Early clocks below).

Stages
------

The top's stages follow T5's (runs/r12-tile.rst): placement without chains, the tree with
the SRAM taps and the late gated branches moved (branches more than 10 ps late at SS), the
stitch, repair, routing with repair on global routes, the ECO stage, which now also repairs
hold on the extracted wires, and finishing.

B10-1, by stage:

=========  ===============  ==========  ===========  ===========  ============
stage      setup SS (ps)    TNS (ps)    hold FF      hold SS      hold buffers
=========  ===============  ==========  ===========  ===========  ============
tree       -359.2           -7,313      -67.0        -102.5       0
stitch     -257.1           -9,714      -66.9        -102.4       0
repair     +2.5             0           +10.1        +26.5        1,642
final      +38.46           0           +11.10       +28.9        4,572
=========  ===============  ==========  ===========  ===========  ============

The final row is the flow's own timing on its extracted wires. Shift-mode setup is at least
+3,530 ps at every stage.

SRAM clock lead
---------------

In B9 the SRAM clock pins led the mean register arrival by 41.6 ps at SS but only 18.2 ps at
FF, and 1,175 hold buffers sat at or one gate ahead of SRAM inputs. Three causes were found:
the taps aimed at 50 ps at SS against the median of all registers, which shrinks to about 27
ps at FF; the registers that launch into the SRAMs sit ahead of that median; and the
BUFx12f with its wire, taken as 45 ps at SS, is about 23 ps at FF. flow/top/sram_lead.tcl
now moves each SRAM's clock buffer over the tree's taps for up to five rounds, on the FF
arrivals and on the SRAM's own worst input hold in both modes (aim 20 ps), never giving up
more than 40 ps of setup at SS, and returns each SRAM to the best tap it measured (without
that the taps oscillated, and one run took 889 buffers at the SRAMs).

======  =========  ==========
corner  B9 (ps)    B10-1 (ps)
======  =========  ==========
SS      41.6       58.4
TT      26.6       37.2
FF      18.2       25.5
======  =========  ==========

At the tree stage 15 of 16 SRAMs kept at least 6.5 ps of hold on their own inputs, and bank 2
port 0 ended at -1.7 ps. Setup into every SRAM kept at least 43 ps. Buffers at or one gate
ahead of an SRAM input fell from 1,175 to 189.

Hold buffers
------------

=========================  ==========  ======
end pin                    ECO'd top   B10-1
=========================  ==========  ======
scan inputs                7,901       97
flop D                     2,882       3,144
other gate inputs          1,751       1,254
SRAM inputs                347         76
output ports               78          0
all                        13,139      4,572
=========================  ==========  ======

Stitching by leaf put 12,597 of 13,802 links inside one leaf, none of which needs a buffer.
B10-1 still misses the bound of 4,000. Two causes carry the rest:

- Input ports, about 2,000 buffers. The minimum input delay is zero from the reference
  register, the 5% derates take no pessimism off port paths, and the west edge's capture
  registers are late on the tree: before repair -121 ps at SS and -72 ps at FF. Mending it at
  the cause means moving the port registers off their 1.1 insertion delay, which the chip's
  timing rests on.
- Tree balance, about 2,000 buffers at flop D pins reached from registers. Gated branches
  land late. The tree and the moves of late branches are decided on the placement's
  estimates, which put the tree 5 to 29 ps earlier at FF (median 15) than global routes do,
  unevenly by branch (the partial-sum banks about 30 ps). Hold repaired at the tree stage then
  falls short again, and the route stage added 1,900 to 2,800 buffers in every run.

Attempts that did not pay:

=============================================  ====================================
attempt                                        outcome
=============================================  ====================================
balance the tree on global routes              about 100 branches moved, 7,683
                                               buffers at the tree stage
SRAM lead and repair on global routes          6,000 buffers, hold still -10 ps
SRAM lead keeping only 10 ps of setup          5,419 buffers, setup -4.96 ps at
                                               ``u_retire/out_last``
late branches moved from 10 ps (not 20)        4,330 buffers, skew 121.2 ps at SS
hold margins of 0, 5 and 10 ps                 the count moved under 3%; the router's
                                               repair keeps 11 to 12 ps whatever
                                               margin is set below it
the same flow over T4                          3,603 buffers with 1.1's margins
=============================================  ====================================

Skew
----

On B10-1, ``make clock-skew-r12`` (scripts/clock_skew.tcl over both levels' registers) gives
111.6 ps at SS and 73.7 ps at FF, over the 100 ps of the specification at SS (1.1: 94.8 and 48.4 ps)::

    top        13739     562.3     659.8     599.8
    u_tile1     6589     548.2     573.2     563.0     291.2
    u_tile5     6589     587.0     612.0     601.7     329.2
    earliest     548.2  u_tile1/u_dot/u_exact/busy$_DFFE_PP_/CLK
    latest       659.8  u_psum/g_bank[0].u_bank/g_word[1].g_element[5].element[28]$_DFF_P_/CLK
    spread       111.6  registers of both levels (with the SRAM clock pins 153.1)
    FAIL clock_skew SS: register spread 111.6 ps is above 100 ps

The top's own registers spread 97.5 ps at SS, from the stream input's registers to the
partial-sum banks' gated elements, and the north cluster's tiles sit 32 to 37 ps ahead of the
top's mean. The late gated branches of the banks are those that the placement's estimates put
earliest against their routed arrival.

Early clocks, and hold left to the extracted wires
--------------------------------------------------

Two causes above were read further on B10-1's databases:

- The global routes put the clock tree about 15% later than the extracted wires, unevenly by
  branch: the median register arrival (late, SS) is 724.9 ps on global routes, about 677 ps on
  the placement's estimate and about 628 ps extracted. Hold repaired on the global routes took
  2,426 buffers, most of them for misses that the extracted wires don't have.
- The tree builder places each tile's clock pin by the insertion delay of the tile's view, and
  left the four tiles at the inner corner about 35 ps ahead of the top's registers. Tile 1 set
  the earliest register (548.2 ps) against the banks' latest (659.8 ps).

The route stage now leaves hold to the ECO stage's repair on the extracted wires
(``ROUTE_HOLD_REPAIR=0``), and the ECO stage, on the extracted wires, puts buffers ahead of the
clock pin of every tile or clock gate whose earliest register lands more than 30 ps before the
median of the top's registers (flow/top/early_clocks.tcl). 30 ps is where the earliest
registers of the tree's own leaves lie. The attempts, each from B10-1's repair or route
database:

===  ==========================================  ==============  =======  ==============
run  change                                      skew SS / FF    hold     setup / hold
                                                 (ps)            buffers  (ps)
===  ==========================================  ==============  =======  ==============
1    late branches moved again on global routes  111.2 / 75.9    4,709    +16.81 / +11.15
2    early clocks only                           90.6 / 71.0     4,560    +38.30 / +11.10
3    early clocks, no hold repair on global      90.2 / 74.9     2,699    +39.61 / +5.88
     routes
5    no hold repair on global routes only        111.7 / 81.9    2,817    +39.61 / +5.88
===  ==========================================  ==============  =======  ==============

Run 1 was dropped: on the routed wires 9 of its 26 tap moves were taken back (one branch went
from 64.5 to 120.2 ps late), and a branch moved earlier became the new earliest register.
Run 5 shows that the skew comes back with the early clocks, which also save 118 buffers. Run 3
added 5 buffers: ahead of ``u_tile0`` to ``u_tile3`` (24 to 27 ps) and ahead of
``u_psum/u_half_a_gate`` (31.5 ps). Setup and hold above are the flow's final figures on its
own extraction; the final hold of +5.88 ps is what the 5 ps margin on the extracted wires
leaves. Flat timing of run 3 passed (func SS setup +18.1 ps, hold +21.3 ps; FF setup +257.4
ps, hold +5.9 ps; 16 one-cycle groups met), its port registers lie within 15.5 ps of the mean
at SS, and its layout check passed. T5's earliest register lies 257 ps behind its clock pin
at SS; the setting ``EARLY_CLOCK_TILE`` holds that figure and must follow T5.

Sign-off
--------

B10-1's whole run took 1 h 54 min at seven threads and peaked at 29.8 GB over its process
tree (sampled every 10 s)::

    SIGNOFF PASS sanya_atb_r12: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: synth_cells=47189 power_mw=289.97 setup_slack_ns=0.029309 hold_slack_ns=0.009674

Frozen passed against the ECO'd top (ports, pins, pin order, outline), goals the power of
289.97 mW against 300 mW (``make power-groups-top-r12``: tiles 8 x 8.247 mW, SRAMs 204.5 mW,
standard cells 19.5 mW, hold buffers 0.25 mW), and levels T5's run. The record check wrote
B10-1's row into runs/signoff.csv. Mutants caught 29 of 30 and 19 of 20 in the control draw;
the new survivor is the exact path's ``resolved_valid`` stuck at 1 in the flag update, which
changes the sticky bit only for an exact-path slice whose leading word is word 1 at a tie, a
case the locked bench doesn't reach. Own checks on B10-1: flat timing, scan shift of all 37
chains, chain inversion (all kept), layout (53.9% of the L, channels 9.87 to 9.92 um) and SLVT
(12.02%) passed; skew and the hold-buffer bound failed as above. IR drop was not run on it.

B10 (``make THREADS=8 top-r12`` with the flow of the last commit, 9 min 34 s, checked in a
folder apart) reproduced run 3: 2,699 hold buffers, skew 90.2 ps at SS and 74.9 ps at FF. It
has no sign-off run yet, and its views were not made.

The 1.1 layouts
---------------

With the scripts of commit 94f179a, whose route and ECO scripts changed only under settings
that 1.1 does not set, ``make THREADS=8 top eco1`` in the working build redid B9's routing,
ECO and finishing stages and the ECO'd top (31 min); B9's 6_final.def and 6_final.v and the
ECO'd top's 6_final.def compare equal (sha256) with those built before, and T4 was not redone.

Before that, with the revision's scripts, ``make THREADS=8 BUILD=... tile top eco1`` in a folder apart
rebuilt T4, B9 and the ECO'd top: 1_synth.v, 4_place.def, 6_final.def, 6_final.v and
6_final.spef of each, and the tile's and B9's LEF and Liberty views, compare equal with the
working build. The GDS files differ only in their header dates.

Port reference
--------------

The port budgets count from the mean clock arrival of the top's registers, and the chip's tree
was balanced to it on the 1.1 views. On B10's first build with sign-off's parasitics that mean
was 25.2 ps earlier than the ECO'd top's at SS, 19.9 at TT and 16.9 at FF for ``clk_core``,
and 11.4, 6.6 and 4.4 ps for ``clk_csr`` (``make port-reference-r12``, runs/r12-checks.rst).
B10's trees were built anew and nothing in the flow aimed them at the 1.1 mean. That is
finding P2's case: the chip, balanced on 1.1, would lose about 25 ps
of setup at SS on the paths into the block and as much hold on those out of it.

The ECO stage now puts buffers ahead of each clock's root buffer until the mean at SS comes
within half a buffer of the ECO'd top's (``PORT_REFERENCE``, flow/top/port_reference.tcl).
Buffering the root moves every register of the clock by the same delay, so the timing inside
the block, the skew across the hierarchy and the SRAM lead stay as they were. Three builds:

- A BUFx4 of the regular threshold ahead of each root took ``clk_core`` 35.7 ps later on
  sign-off's extraction (31.5 ps on the flow's), 10.5 ps past the 1.1 mean at SS.
- Commit 94f179a: the low threshold's BUFx4 ahead of ``clk_core``'s root, within 1.6 ps of
  the 1.1 mean at every corner; the super-low BUFx4 ahead of ``clk_csr``'s added 23.2 ps at SS
  where 11.4 were needed, 10.6 to 11.8 ps past the 1.1 mean.
- Commit 9c2cf94: ``clk_csr`` takes a super-low BUFx6f. On 94f179a's layout with its sign-off
  parasitics kept, each candidate cell was swapped in the timer in place of the BUFx4 and
  timed at SS and FF (build/top_r12, one session a corner): BUFx6f read 159.67 ps at SS and
  95.28 at FF (BUFx3 160.31 and 95.42, BUFx4f 160.42 and 95.52, BUFx4 167.48 and 100.35). A
  smaller or slower root in place of a buffer was worse: BUFx12 of the regular threshold is
  the root now, and a BUFx5 or BUFx4 there read 183.9 and 196.9 ps at SS.

B10 from commit 9c2cf94 (``make THREADS=8 top-r12``, the ECO stage and finishing again,
4 min 47 s), port reference on its sign-off run's parasitics against the ECO'd top's views
(``make port-reference-r12``), passed:

=========  =====================  ======================  ======================
clock      SS (ps)                TT (ps)                 FF (ps)
=========  =====================  ======================  ======================
clk_core   627.38 to 628.80       452.77 to 453.15        352.26 to 351.52
           (+1.42)                (+0.38)                 (-0.74)
clk_csr    155.68 to 155.18       113.76 to 115.06        89.77 to 91.96
           (-0.50)                (+1.30)                 (+2.19)
=========  =====================  ======================  ======================

Port registers
--------------

The mean is where the port budgets count from; the chip's timing of each port runs through
the register that the port reaches. ``make port-registers-r12`` (runs/r12-checks.rst)
compares, register by register, the clock arrival of the 1,060 top registers that a port
reaches in one stage (986 on ``clk_core``, 74 on ``clk_csr``; the same names in both tops)
on each level's hand-off parasitics. It fails on 9c2cf94:

=======  =========  ===========================  ===========  ==================
corner   clock      moved (ps)                   mean (ps)    beyond 10 ps
=======  =========  ===========================  ===========  ==================
SS       clk_core   -40.17 to +27.04             -1.79        502 of 986
TT       clk_core   -35.07 to +18.40             -1.85        285 of 986
FF       clk_core   -34.49 to +11.89             -2.79        137 of 986
SS       clk_csr    -0.98 to +0.04               -0.52        0 of 74
TT       clk_csr    +0.88 to +1.94               +1.29        0 of 74
FF       clk_csr    +1.68 to +2.91               +2.19        0 of 74
=======  =========  ===========================  ===========  ==================

At SS, 837 of the ``clk_core`` port registers are ``u_stream_in``'s input registers, which
moved from -40.2 to +27.0 ps; the 129 output registers of ``u_retire`` moved +1.5 to
+16.3 ps. B10's tree was built anew on T5's tiles and B10's placement, and only its mean was
brought back to 1.1's. Sign-off times every port path against the budgets from that mean (its
port skew, the spread of the port registers about their mean, is 27.8 ps), so the block meets
its budgets; but a chip closed on the 1.1 views' arcs sees each of these ports move by its
register's shift. Matching each register needs a tree aimed at 1.1's arrivals register by
register. The shifts go by gated branch (each port register's leaf buffer read from B10's
database at 9c2cf94, against the tables of ``make port-registers-r12``):

===========================  =========  ========================================  ================
branch (leaf buffers)        registers  moved at SS / TT / FF (ps)                kind
===========================  =========  ========================================  ================
``u_stream_in/_0180_`` (6)   128        -40.2..-33.6 / -26.5..-20.9 /              input, early
                                        -19.9..-14.8
``u_stream_in/_0175_`` (20)  128        +5.4..+26.4 / -2.4..+12.9 /                input, late at SS
                                        -6.3..+5.8
``u_stream_in/_0179_`` (6)   128        +6.2..+19.0 / +3.9..+14.4 /                input, late
                                        +1.4..+10.5
``u_retire/_1048_`` (8)      128        +1.5..+16.3 / -0.7..+9.3 / -2.1..+5.4       output
===========================  =========  ========================================  ================

The early branch scales with the corners as cell delay does (about 38, 25 and 18 ps). In a
timer session on B10 with its sign-off parasitics, one BUFx2 of the regular threshold put
between its gate (``u_stream_in/u_kv_hold_gate``) and the branch's root buffer delayed
``kv_hold[98]`` by 20.8 ps at SS and 10.4 ps at FF, so two are expected to bring the branch
within the 10 ps at every corner (it needs 30.2 to 43.6 ps at SS and 9.9 to 24.8 at FF); the
registers' own paths and input hold would then take it as they did in 1.1. The late
branches lose more at SS than at FF, as a change of threshold voltage does. Swapped in the
same sessions (SS and FF), the super-low ICGx1 took each late branch's root 16.4 and 4.9 ps
earlier (``_0175_``), 9.8 and 3.2 (``_0179_``) and 17.5 and 5.4 (``_1048_``); a regular ICGx2
6.8 and 2.1 ps (``_1048_``); the super-low threshold at the branch's root buffer 14.4 and 4.3
(``_0175_``). ``_0179_`` with the super-low gate and ``_1048_`` with the ICGx2 would then
lie within the 10 ps at SS and FF by these figures; ``_0175_`` spreads over 21 ps at SS and
needs its late leaves sped apart from the others; 24 further leaves hold port registers
beyond 10 ps, each to be moved on its own. The section below builds these changes.

Port registers by ECO
---------------------

B10's ECO stage now moves the port registers one by one (flow/top/port_registers.tcl, after
the port reference). On the extracted wires it times each of the 1,060 port registers at SS
and FF against its 1.1 arrival (flow/top/port_registers_r11.tsv, generated by ``make
port-registers-table`` from the ECO'd top on its hand-off parasitics) and tries, on the clock
cells whose fan-out holds port registers, no tile or SRAM and at most 400 clock pins: another
threshold or a neighbouring size of the cell, a BUFx2 of one of the three thresholds ahead of
the cell, or taking out a buffer that drives one clock cell alone. A clock gate that a port
reaches is also offered a change above it together with a swap of itself. The change that most
lowers the squared excess over 6 ps is kept, the registers are timed again, and so on. Three
attempts, each a rebuild of the ECO stage and finishing (``make THREADS=8 top-r12``) from the
same routed database, judged by ``make port-registers-r12`` on that layout's sign-off
parasitics:

===  ========  ==============================================  ===================  ================
run  commit    aim                                             beyond 10 ps         moved at SS (ps)
                                                               (SS / TT / FF)
===  ========  ==============================================  ===================  ================
0    9c2cf94   none (root buffers only)                        502 / 285 / 137      -40.2 to +27.0
1    537f68d   each register's shift against the flow's own    98 / 2 / 3           -14.4 to +14.5
               mean; 24 changes
2    129ab8d   the 1.1 arrival itself, with a per-register     6 / 0 / 0            -9.5 to +16.5
               extraction correction; 35 changes
3    62a1098   run 2 and a second pass on the routed wires     2 / 0 / 0            -9.5 to +13.2
               (threshold swaps only); 35 + 3 changes
===  ========  ==============================================  ===================  ================

- Run 1 counted each register's shift less the move of all registers' mean at its corner, on
  the flow's extraction. Sign-off's parasitics then put the port registers 4.5 ps early on
  average at SS and spread them more: against the flow's reading of the same layout they lie
  0.4 to 13.7 ps later at SS (median 1.6 ps), 2.3 to 10.7 ps at FF, most on
  ``clkbuf_leaf_283`` and ``clkbuf_leaf_284`` of ``u_retire`` (13 ps). Setting the kit's via
  resistances before the flow's extraction, as sign-off's extraction script does, moved
  nothing in a timer session, and reading resistance from the technology file moved the
  registers by 0.5 ps, so the difference was not traced further.
- Run 2 adds to each register's reading the correction measured on run 1's layout, sign-off's
  arrival less the flow's (``make port-registers-correction``, scripts/port_registers_correction.py,
  flow/top/port_registers_correction.tsv, generated), and aims at the 1.1 arrival itself. The
  six left were ``u_retire``'s ``out_last`` and ``read_pointer`` behind three buffers ahead of
  ``clkbuf_leaf_282`` (+16.3 ps at SS, -4.0 at FF): the first pass times a buffer it puts in
  without its wires, and the chain of three came out 6 ps later at SS once routed. In 1.1 these
  four lay 37 ps later at every corner alike, which a cell's delay, about twice as long at SS
  as at FF, can match at SS or at FF but not at both.
- Run 3 extracts again after the detailed route and runs the step a second time with threshold
  swaps of a cell's own size only; the kit's three thresholds differ only in their implant
  layers, so outline, pins and wires stay. It swapped three cells (one of the buffers ahead of
  ``clkbuf_leaf_282`` to the super-low threshold), hold repair added 27 buffers and 57 nets
  were routed again.

Two registers stay beyond 10 ps at SS in run 3, both within 10 ps at TT and FF:
``u_stream_in/g_slot[3].u_gate``'s clock pin (+13.2 ps) and ``u_stream_in/kv_beat[5]``
(+11.8 ps). The gate and the 128 registers below it move together through the buffer above
it, and the gate is already the slowest cell of its kind (ICGx1, regular threshold), so it
cannot be held back against its registers; ``kv_beat[5]`` shares ``clkbuf_leaf_312`` with
``kv_beat[7]`` and ``kv_beat[9]``, which lie 8 ps early, and the step does not split a leaf.
With three attempts made, the miss stays in signoff/pending with run 3's figures.

Other effects of the step, on run 3's build: the port reference still passes (``clk_core``
-2.79, -3.11 and -3.49 ps at SS, TT and FF against 1.1's mean; ``clk_csr`` +4.18, +5.23 and
+5.65 ps), the ECO's hold repair put in 904 buffers in the first pass and 27 in the second
(B10 at 9c2cf94: 2,720 hold buffers in all, now 2,978), and the flow's final setup is
+29.1 ps and hold +5.8 ps.

From commit 94f179a to run 0 the port reference reused the ECO's list of every cell's master
and place, so the ECO rerouted all 74,534 nets; from run 1 on it reroutes the nets that
changed (1,612 in run 3's first pass). A net whose wire a trial buffer took away is routed again, and the stage
stops if a net of two pins or more is left without a wire (none was).

Hand-off views
--------------

The views' clock-tree paths (``make views-clock-compare-r12``, earliest and latest register
of both levels, on B10's views made by ``make views-r12``) moved beyond 10 ps. At 9c2cf94, for
a rising ``clk_core`` edge at 0 ps transition, 542.53 to 578.75 ps earliest and 642.41 to
668.14 ps latest at SS, up to +36.22 ps over the table's transitions; at 62a1098 542.53 to
576.06 ps and 642.41 to 661.39 ps, up to +33.53 ps at 0 ps and +30.46 ps (FF, latest falling
edge) over the transitions. ``clk_csr``'s lie within 7 ps of 1.1's at 0 ps transition but up
to 48.2 ps earlier at the table's 318 ps (9c2cf94: 52.8 ps): the BUFx6f ahead of its root slows
less on a slow edge than 1.1's first cell. In 1.1 the earliest registers
were tile 0's, about 30 ps ahead of the top's (build/views_r11 tables); B10's tile registers
lie later against the top's mean, which the root buffers hold at 1.1's. Listed in
signoff/pending.

``make THREADS=6 views-r12`` (19 min) made the hand-off views of T5 and B10 from their
sign-off runs and read them in clean sessions: on 9c2cf94 40 of 43 checks passed, on 62a1098
39 of 43 (B10's func setup now 4.18 ps apart at SS and 3.75 at TT, below). On 94f179a's views,
T5's shift-mode setup had read 11.22 ps apart from sign-off's at SS. Traced: the hand-off SDC
counts port delays from one register for all corners, and its session loaded SS and FF
together. Against sessions of one corner each (the corners' means of T5's 6,589 registers,
273.01, 194.73 and 150.60 ps), that session read the registers 5 ps early at FF, and under
the shift case analysis it timed the registers behind clock gates about 6 ps early at SS, so
it chose ``u_delay/write_entry[3]``, 7.46 ps before the SS mean; sign-off's choice at each
corner lies within 0.01 ps of these means. scripts/views_reference.tcl now writes each
register's arrival in a session of each corner alone with the functional constraints, and
the SDC names the register nearest the mean at SS, TT and FF (runs/views.rst): in func
mode any register (0.1 ps off the mean at most in T5 and B10), in shift mode one whose clock passes
no gate, since a gate held open passes no rising edge in OpenSTA (a gated reference there
read 9180 ps of setup). Three comparisons still lie beyond 2 ps:

=========  =====  =======  ==========  ==========  ==========
level      mode   corner   views (ps)  sign-off    apart
=========  =====  =======  ==========  ==========  ==========
T5         shift  SS       3490.74     3485.93     4.81
T5         shift  FF       3699.57     3703.16     3.59
B10        func   TT       176.15      178.64      2.49
=========  =====  =======  ==========  ==========  ==========

The last row is 9c2cf94's. On 62a1098 T5's rows are the same and B10 reads, func setup, 16.70
against 20.88 ps at SS (4.18 apart) and 176.59 against 180.34 ps at TT (3.75 apart), FF within
0.42 ps. The SDC now names ``u_stager/g_ld_buf[1].g_ld_kind[1].g_ld_group[1].group_rows[17]``,
within 0.1 ps of the mean's midpoint arrival at every corner, while sign-off took
``u_stream_in/kv_word[205]`` at SS, a port register behind the clock gate that the port-register
step changed. In a session of SS alone on the views' SPEF (``report_arrival``), the two
registers' midway arrivals agree within 0.02 ps (624.60 and 624.58 ps), but
``group_rows[17]`` reaches its late arrival 4.09 ps later (574.20:674.99 against
578.25:670.90 ps), and the setup of a path launched from the reference pin counts from the
late arrival: that is the 4.18 ps. The reference tables hold midway arrivals only; choosing
the register by its early and its late arrival at each corner would close this, and is not
built.

T5 has 138 registers outside its clock gates, and the nearest to the mean at every corner,
``u_dot/lane_shift[2][3]``, lies -3.0, +1.3 and +3.3 ps off it. B10's worst path at TT, from
``m_ret_tready`` to a clock gate's enable, counts from ``group_rows[92]`` (0.01 ps from the
TT mean), whose late arrival is 2.5 ps after that of the register sign-off took at TT. Listed
in signoff/pending.

B10's sign-off
--------------

.. image:: ../doc/sanya_atb_r12.png

B10 routed at 62a1098 (``make doc-pictures-r12``, which draws doc/sanya_atb_r12.png and T5's
doc/atb_tile_r12.png from the final DEFs).

``signoff run signoff/sanya_atb_r12.toml -j 11 --record`` on B10 (commit 62a1098, ``make
signoff-top-r12 TILE_SIGNED=1``) took 1 h 26 min at eleven threads, beside the landing checks
at four::

    SIGNOFF PASS sanya_atb_r12: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: synth_cells=47189 cell_area_um2=10463 wire_length_um=1.814e+06 power_mw=289.84
             setup_slack_ns=0.020881 hold_slack_ns=0.00525

Frozen passed against the ECO'd top (ports, pins, pin order, outline) and goals the power of
289.84 mW against 300 mW. Setup at SS +20.9 ps, from ``s_qd_tdata[97]`` to
``u_stream_in/g_slot[1].high[33]``, and hold at FF +5.3 ps, on a scan link of ``u_retire``
(9c2cf94: +17.4 and +6.8 ps). Sign-off's clock latency figure, the mean register arrival at
SS, is 624.5 ps, its skew across the top's registers 85.4 ps, port skew 41.9 ps (9c2cf94:
27.8 ps; the port registers now spread about their 1.1 places rather than about the mean), IR
drop 1.53%. The record check wrote these rows into runs/signoff.csv. The sign-off runs of
537f68d and 129ab8d were stopped once their parasitics had been read for the port registers
(all their checks up to then passed), since each was followed by the next attempt.

``make power-groups-top-r12``: 289.840 mW, of which the SRAMs 204.5 mW, the tiles 8 x 8.247
mW, the clock network 4.37 mW, registers 6.84 mW, combinational logic 8.04 mW and hold
buffers 0.078 mW. ``make ir-drop-r12`` at the bump feeds: 1.71% on VDD and 1.70% on VSS
(limit 2%).

Own checks of B10 at 62a1098 (``make -k THREADS=8 checks-final-r12`` on the same build), all
passed:

- hold buffers 2,978 (bound 4,000; 9c2cf94 2,720, B10-1 4,572, ECO'd top 13,139): 74 on scan
  links across leaves and none inside a leaf, 5 at a chain's scan input, 62 at SRAM inputs and
  97 one gate ahead of them, 587 at flop D pins fed straight from a register, 997 from an
  input port (9c2cf94: 695; the input registers that the step delayed, such as the 128 behind
  ``u_kv_hold_gate`` by about 33 ps at SS, need more hold from their ports), 272 behind logic
  and 884 at other gate inputs;
- skew across the hierarchy 90.6 ps at SS and 74.9 ps at FF over 66,467 sinks; the SRAM clock
  pins lead the top's mean register arrival by 59.0 ps at SS and 26.1 ps at FF;
- flat timing: func SS setup +18.1 ps, hold +21.3 ps; func FF setup +244.7 ps, hold +5.8 ps;
  16 one-cycle groups met; shift SS hold +21.3 ps, FF hold +5.8 ps;
- scan shift through all 37 chains; chain inversion kept on all 37;
- layout: 53.8% of the L, channels 9.87 to 9.92 um, 0 pins off their edge, SLVT 12.30%;
- IR drop 1.71% VDD and 1.70% VSS at the top, 0.38% and 0.40% in the tile.

The own checks of 9c2cf94, for comparison (``make -k THREADS=8 checks-final-r12``, 4 min 7 s),
all passed:

- hold buffers 2,720 (bound 4,000; B10-1 4,572, ECO'd top 13,139), by cause as on 94f179a:
  75 on scan links across leaves and none inside a leaf, 5 at a chain's scan input, 59 at SRAM
  inputs and 93 one gate ahead of them, 718 at flop D pins fed straight from a register, 695
  from an input port, 259 behind logic and 816 at other gate inputs;
- skew across the hierarchy 87.9 ps at SS and 73.3 ps at FF over 66,467 sinks; the SRAM clock
  pins lead the top's mean register arrival by 57.3 ps at SS and 24.8 ps at FF;
- flat timing: func SS setup +18.1 ps, hold +18.0 ps; func FF setup +253.5 ps, hold +4.9 ps;
  16 one-cycle groups met; shift SS hold +18.0 ps, FF hold +4.9 ps;
- scan shift through all 37 chains (6 s of simulation); chain inversion kept on all 37;
- layout: 53.8% of the L, channels 9.87 to 9.92 um, 0 pins off their edge, SLVT 12.33%.
