Sanya-ATB integration notes
===========================

Sanya-ATB is a hard macro placed once in each of the chip's 64 compute cores. It takes K, V,
Q, dO, L and D on two streams at its west edge, is programmed through a register port beside
them, and returns dK and dV on a stream at the east half of its south edge, towards the
consumer past the notch. ``make views`` gathers the hand-off views of the top in
``build/views/sanya_atb``: GDS, abstract (LEF), netlist, Liberty and SPEF at SS, TT and FF,
the functional and shift constraints with every figure resolved, the sign-off reports and a
listing with checksums and the commit (runs/views.rst).

Every figure below is from the final layout (top B9, tile T4) of release 1.0, which the
release run rebuilt byte-equal from a clean checkout and signed off at both levels, with every
own check passing (runs/release-1.0.rst). "Top sign-off on B9" and "tile sign-off on T4" name
that run's sign-off of each level, whose figures equal those of the earlier whole runs on the
same layouts. The other figures name the make target that produced them. What the
block does at its ports is specified in the interface document (Sanya-ATB interface).

Revision 1.1
~~~~~~~~~~~~

Revision 1.1 adds RETIRE_WAITS at 0x2C by an ECO on B9 (specification, section Revision 1.1)
and keeps B9's ports, pins and their order, outline, power grid, placement and clock tree, as
the sign-off of the ECO'd top checks against B9. For an integrator the following changed:

- The register map gains RETIRE_WAITS, read-only, reset 0. 0x2C read 0 in revision 1.0.
- Scan chains 32 and 35 are longer: 3,457 and 3,425 flops, against 3,425 and 3,423. Each
  gained an even number of inverting scan flops, so their polarity is unchanged. ``make
  scan-shift-eco1`` at commit 3887a0c shifted all 37 chains of the ECO'd top.
- The top holds 77,753 standard cells (77,479 in B9) and 13,139 hold buffers (13,134).
- The registers of both levels spread over 94.8 ps at SS and 48.4 ps at FF, now over 66,467
  clock sinks (``make clock-skew-eco1`` at commit 3887a0c), as in B9.
- The static drop at the bump feeds is unchanged, 1.86% on VDD and 1.71% on VSS (``make
  ir-drop-eco1`` at commit 3887a0c).

The other figures below are B9's. The hand-off views of release 1.1 are those of its release
run (runs/release-1.1.rst).

Register-port repair, not yet released
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register-port repair (Sanya-ATB design review, rows R6-1 to R6-4) mends STATUS at a pass's
end and the handshake across a register-port reset, including a request that stands as a
register-port reset asserts, and lays the top out anew from the sources (top B12,
runs/b12.rst) over tile T4. B12 keeps the outline, power grid, ports and pins of 1.1: the
floorplan and placement take the die and every signal pin from 1.1's routed top
(flow/top/abstract_r11.def), and all 548 signal pins of B12's final DEF lie there in the same
place, layer and shape. For an integrator the following changes with it:

- STATUS reads DONE from the cycle in which BUSY falls; a read could return 0 for one cycle
  there before.
- A ``csr_req`` that is 1 at the first ``clk_csr`` edge after a register-port reset asserts
  is not taken until it has been 0, whether the port had taken it or not, and the core may
  perform the access in flight up to the fourth ``clk_core`` edge after that edge. The port
  leaves reset on the fourth ``clk_csr`` edge after both resets are high (second before). The
  Resets table below gives the rules.
- Chain lengths and polarities of the top's chains (``make scan-shift-top``); the tiles'
  chains are unchanged:

  ======  ==========================  ==========================
  chain   1.1 (flops, polarity)       B12 (flops, polarity)
  ======  ==========================  ==========================
  32      3,457, inverting            3,434, non-inverting
  33      3,425, inverting            3,434, non-inverting
  34      3,425, inverting            3,434, non-inverting
  35      3,425, inverting            3,433, inverting
  36      75, inverting               82, non-inverting
  ======  ==========================  ==========================

- Ten flops at the top stay out of the chains: both stages of the reset synchronizers
  ``u_resets/u_core``, ``u_resets/u_csr_hs``, ``u_resets/u_csr_core`` and
  ``u_retire/u_reset_sync``, and the first stage of each toggle synchronizer.
- The top holds 83,191 standard cells and 18,053 hold buffers (``make check-final-top
  hold-buffers``); the registers of both levels spread over 88.7 ps at SS and 43.7 ps at FF
  over 66,468 clock sinks (``make clock-skew``).
- The port budgets count from the port registers' mean clock arrival. For ``clk_core`` it
  moved from 627.3, 452.6 and 352.1 ps at SS, TT and FF to 646.1, 465.2 and 361.4 ps, and for
  ``clk_csr`` from 155.7, 113.8 and 89.8 ps to 167.1, 122.3 and 96.2 ps (top sign-off on B12,
  clocks; 1.1's ``clk_csr`` means from ``make port-reference-r12`` on the ECO'd top). A chip
  tree balanced on 1.1 therefore clocks the block's port registers up to 18.8 ps late on
  ``clk_core`` and up to 11.4 ps late on ``clk_csr``. The ``clk_core`` port registers lie
  within 29.7, 21.9 and 18.0 ps of their mean (B9 31.9, 26.7 and 23.1 ps).
- The views' clock-tree paths of ``clk_core`` (earliest and latest register of both levels,
  for a rising edge of 0 ps at the pin) move to 570.4 to 666.2 ps at SS, 418.2 to 477.6 ps at
  TT and 324.9 to 375.0 ps at FF (1.1: 542.5 to 642.4, 394.8 to 464.0 and 308.7 to 365.1 ps),
  and those of ``clk_csr`` are 152.8 to 153.5, 113.3 to 113.9 and 90.0 to 90.7 ps (``make views``
  on B12, 43 of 43 readings passed). A chip tree that keeps its balance as on 1.1 is held by
  the port reference above; one balanced again by these views aims later.
- The hand-off SDC names one reference register for all corners, the one whose early and late
  clock arrival lie nearest those of sign-off's reference at SS, TT and FF.
- Top sign-off on B12: setup +32.33 ps at SS, hold +10.57 ps at FF over both modes, 310.6 mW
  at the sustained workload (B9 310.1 mW), static drop 1.65% on VDD and 1.63% on VSS, and
  1.93% and 1.90% in the own check (``make ir-drop``; B9 1.86% and 1.71%).

Until the repair is released, the other figures of these notes stay those of 1.1.

Revision 1.2, not yet released
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 1.2 lays both levels out anew (tile T5, top B10) with the function, register map and
abstract of 1.1: sign-off's frozen check holds T5 to T4's and B10 to the ECO'd top's ports,
pins, pin order and outline. T5 and B10 were laid out from the sources before the
register-port repair, so the revision's top is to be laid out again on the repaired sources
before its release. Until it is released, every figure of these notes stays that of 1.1. For
an integrator the following will change, as measured on B10:

- Chain lengths. Every chain keeps its inversion, since each moved by an even count:

  ======================  =====================  =====================
  chains                  1.1 (flops)            1.2 (flops)
  ======================  =====================  =====================
  each tile, 0 to 3       1,648, 1,648, 1,648,   1,644, 1,628, 1,658,
                          1,645                  1,659
  top, 32 to 36           3,457, 3,425, 3,425,   3,431, 3,439, 3,435,
                          3,425, 75              3,427, 75
  ======================  =====================  =====================

- The SRAM clock pins lead the top's mean register arrival by 59.0 ps at SS and 26.1 ps at
  FF (1.1: 41.6 and 18.2; ``make clock-skew-r12`` on B10 at 62a1098).
- The port budgets keep counting from the mean clock arrival of the top's registers, which
  stays within 5.7 ps of 1.1's at SS, TT and FF for both clocks (``clk_core`` 624.6, 449.7
  and 348.8 ps, ``clk_csr`` 159.9, 119.0 and 95.4 ps on the hand-off views' parasitics;
  ``make port-reference-r12``), so the budgets hold against the chip's tree as balanced on
  1.1. The registers behind the ports were brought back one by one to their 1.1 arrivals: on
  ``clk_core`` they lie from -9.5 to +13.2 ps of 1.1's at SS, -7.6 to +9.1 at TT and -7.6 to
  +6.6 at FF, ``clk_csr``'s from +3.6 to +6.3 ps (``make port-registers-r12``). Two miss the
  revision's 10 ps at SS: ``u_stream_in/g_slot[3].u_gate``'s clock pin (+13.2 ps) and ``u_stream_in/kv_beat[5]`` (+11.8 ps); the views' arcs at
  those paths differ from 1.1's by as much. Sign-off holds every port path within its budget
  (runs/r12-top.rst).
- The views' clock-tree paths, the earliest and latest register of both levels, move: for a
  rising ``clk_core`` edge of 0 ps at the pin, 576.1 to 661.4 ps at SS, 409.1 to 490.6 ps at TT
  and 312.8 to 389.9 ps at FF (1.1: 542.5 to 642.4, 394.8 to 464.0 and 308.7 to 365.1 ps), up
  to +33.5 ps at 0 ps and +30.5 ps over the table's transitions, beyond the revision's 10 ps
  (``make views-clock-compare-r12``). A chip that
  keeps its tree as balanced on 1.1 keeps the budgets' reference (above); one that balances
  its tree again by the new figures aims its edge at the block later.
- The hand-off SDC of each mode counts port delays from one register, the one nearest the
  mean clock arrival at SS, TT and FF (in shift mode one outside the clock gates); its comment
  names it with its distance from each corner's mean.

Outline and orientation
-----------------------

The block is an L, a 745.2 x 372.6 um rectangle with its northeast quarter (372.6 x 186.3 um)
left to the core's matrix engine. The inner corner is at (372.6, 186.3). The L covers
208,246 um2 of the 277,662 um2 box. Width and height are whole numbers of sites (0.054 um) and
rows (0.27 um), and the core keeps a margin of 1.08 um (four rows) inside every edge. The final
DEF has no instance, supply shape, routed wire or pin in the notch.

The block is signed off as drawn (R0), with the streams on the west edge and the notch to
the northeast. The abstract declares no symmetry, and no other orientation was timed or
checked.

Pins
----

The lines below, down to the supply pins, are the output of ``make integration-pins``, which
reads the final abstract and DEF and stops if any signal pin of the one differs from the other.

Generated by scripts/integration_pins.tcl from the hand-off sanya_atb.lef and 6_final.def (make integration-pins).

- die box 745.200 x 372.600 um (LEF SIZE), die polygon (0.000, 0.000) (0.000, 372.600) (372.600, 372.600) (372.600, 186.300) (745.200, 186.300) (745.200, 0.000)
- notch x 372.600 to 745.200, y 186.300 to 372.600 um, inner corner at (372.600, 186.300)
- in the notch: 0 instances, 0 supply shapes, 0 of 2559884 routed points, pins as listed below
- LEF obstructions reaching into the notch: none
- LEF obstructions over the L only: LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, nwell, pwell, Gate, Active, M1, M2, M3, M4, M5, M6, M7, M8, M9

=====  ==================  ======  =====  =========  =======  ==========
edge   pins                dir     layer  from (um)  to (um)  pitch (um)
=====  ==================  ======  =====  =========  =======  ==========
west   scan_in[36:32]      input   M6     2.064      2.576    0.128
west   scan_en             input   M6     11.152     11.152
west   scan_out[36:0]      output  M6     60.816     65.424   0.128
west   scan_mode           input   M6     65.552     65.552
west   scan_in[31:0]       input   M6     65.680     69.648   0.128
west   s_kv_tdata[127:0]   input   M6     148.496    183.440  0.128
west   s_kv_tvalid         input   M6     170.256    170.256
west   s_kv_tready         output  M6     170.384    170.384
west   s_kv_tlast          input   M6     170.512    170.512
west   rst_core_n          input   M6     183.568    183.568
west   rst_csr_n           input   M6     183.696    183.696
west   clk_csr             input   M6     189.968    189.968
west   s_qd_tdata[127:0]   input   M6     190.096    206.352  0.128
west   s_qd_tlast          input   M6     206.480    206.480
west   s_qd_tready         output  M6     206.608    206.608
west   s_qd_tvalid         input   M6     206.736    206.736
west   csr_ack             output  M6     303.760    303.760
west   csr_addr[7:2]       input   M6     303.888    304.528  0.128
west   csr_rdata[31:0]     output  M6     304.656    308.624  0.128
west   csr_req             input   M6     308.752    308.752
west   csr_wdata[31:0]     input   M6     308.880    312.848  0.128
west   csr_we              input   M6     312.976    312.976
west   csr_addr[1:0]       input   M6     370.448    370.576  0.128
south  clk_core            input   M5     372.588    372.588
south  m_ret_tvalid        output  M5     544.044    544.044
south  m_ret_tready        input   M5     545.292    545.292
south  m_ret_tlast         output  M5     607.308    607.308
south  m_ret_tdata[127:0]  output  M5     611.148    645.516  0.192
=====  ==================  ======  =====  =========  =======  ==========

- VDD: 25 straps on M9, 1.600 um wide, pitch 30.000 um, 12 up to y 185.300 (x 400.280 to 730.280), 13 up to y 371.529 (x 10.280 to 370.280)
- VSS: 25 straps on M9, 1.600 um wide, pitch 30.000 um, 12 up to y 185.300 (x 397.080 to 727.080), 13 up to y 371.529 (x 7.080 to 367.080)

Positions are pin centres, along y on the west edge and along x on the south edge. Every
port but the retire stream and ``clk_core`` is on M6 at the west edge, above the SRAM
obstructions that line it, from south to north the scan pins, the K/V stream, ``clk_csr``
with the resets, the Q/dO stream and the register port. The unused ``csr_addr[1:0]`` sit apart
near the northwest corner. The retire pins are on M5 within the retire unit's strip under
tile 7, all east of x = 544 um. ``clk_core`` is on M5 right below the inner corner.

The pins lie on every second M6 track and every fourth M5 track of the kit's grid, counted from
the block's origin. With the kit's track offsets on the chip, an origin on a multiple of
0.192 um keeps every pin on a chip track.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The top routes its signals on M2 to M7 and the tiles on M2 to M5. M8 and M9 carry only the
supply mesh, and no signal wire runs on them (top sign-off on B9, routing). The hand-off
abstract (``make views``) is obstructed on every layer from the wells to M9 over the L only,
and has no obstruction in the notch or on Pad. Its SIZE is the 745.2 x 372.6 um box, since
LEF has no other outline and the kit defines no overlap layer, so the chip's floorplan must
treat the notch as free space beside the block. The flow's own abstract in build/top is
obstructed over the whole box and is not for the chip.

- Over the L the chip routes no signal, on any layer up to M9. Pad is left to the chip's
  bumps, which land on the M9 supply pins (Power, below).
- The notch is empty on every layer (no instance, supply shape or wire in the final DEF).
- The project specifies no halo beyond the outline. The pins sit on the west and south edges
  and need the chip's wires to reach them on M6 and M5.

Clocks
------

``clk_core`` (960 MHz) enters on M5 at x = 372.588 um on the south edge, 186.3 um below the
inner corner, which is the middle of the tiles and the stall logic. ``clk_csr`` (200 MHz,
asynchronous to it) enters on M6 at y = 189.968 um on the west edge and clocks only the
register port's logic there.

Insertion delay
~~~~~~~~~~~~~~~

We measured the arrival from each clock port to the register clock pins of the top and of the
tiles, and to the SRAM and tile clock pins, with ``scripts/clock_insertion.tcl``
(``make clock-insertion``). It times the routed netlists of both levels with their SPEFs and
the functional constraints, one corner a session, clocks propagated and every port driven as
in the constraints. A pin's arrival is taken midway between early and late, which removes the
5% derates. Figures in ps, min / mean / max:

==============================  ======  =======================  =======================  =======================
sinks                           count   SS                       TT                       FF
==============================  ======  =======================  =======================  =======================
registers of both levels        66,417  567.5 / 595.7 / 662.3    407.4 / 427.1 / 471.2    314.0 / 330.6 / 362.3
top registers                   13,705  585.9 / 616.0 / 662.3    412.9 / 441.9 / 471.2    314.0 / 342.1 / 362.3
tile registers (8 x 6,589)      52,712  567.5 / 590.4 / 616.6    407.4 / 423.3 / 438.8    315.2 / 327.6 / 338.0
tile clock pins                 8       295.6 / 304.5 / 318.7    214.2 / 220.3 / 227.6    167.7 / 171.8 / 175.7
SRAM clock pins                 16      550.4 / 574.4 / 609.3    405.0 / 415.3 / 439.0    314.5 / 323.9 / 341.8
``clk_csr`` registers           78      152.3 / 152.8 / 153.6    109.9 / 110.6 / 111.3    85.9 / 86.6 / 87.3
==============================  ======  =======================  =======================  =======================

The chip's tree must deliver ``clk_core`` so that its own registers at the block's streams are
clocked with the block's port registers, because the port budgets below count from their mean
arrival. That mean is 627.3 ps at SS, 452.6 ps at TT and 352.1 ps at FF, and the port
registers lie within 31.9, 26.7 and 23.1 ps of it, against a limit of 52.1 ps (top sign-off on
B9, clocks).

The table counts from the input of the ``BUFx4_ASAP7_75t_R`` that drives each port in the
constraints, so every figure holds that cell's own delay, and it rests on the flow's
extraction. The sign-off figures of the port registers' mean hold the same cell.

Clock tree paths of the timing views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's Liberty views give ``clk_core`` and ``clk_csr`` a ``min_clock_tree_path`` and a
``max_clock_tree_path``, indexed by the transition at the pin. They are the earliest and the
latest register insertion delay from the pin, over the registers of both levels, each taken
midway between its early and late arrival as above, with sign-off's parasitics. The SRAM clock
pins, which are tapped ahead of the registers, are not among them, so a chip tool that balances
its tree by these figures aims at the block's registers and not at its SRAMs. Figures in ps for a rising edge of ``clk_core``, from ``make views`` on top B9 and
tile T4 with their sign-off runs:

======  ================  ================  ===============================  =============
corner  at 0 ps           at 40 ps          with the constraints' driver     driver's own
                                            (its transition at the pin)      delay
======  ================  ================  ===============================  =============
SS      542.5 to 642.3    555.2 to 655.0    572.1 to 672.0 (45.7 ps)         15.6
TT      394.8 to 464.0    404.7 to 473.9    412.0 to 481.2 (30.2 ps)         9.4
FF      308.7 to 365.1    315.6 to 372.0    319.5 to 376.0 (21.7 ps)         6.4
======  ================  ================  ===============================  =============

The first two columns are the views' own. ``make views-read`` times the hand-off netlists and
SPEFs of both levels flat, with an edge of 0 and of 40 ps at the pins, and every figure of
both clocks and both edges came within 0.12 ps of the views. The third column is that flat
timing with the constraints' driver on the clock ports. The driver's delay is its difference
to the views' figures at the same transition. Against the measured table above, sign-off's
extraction puts the latest register later by 9.7 ps at SS, 10.0 ps at TT and 13.7 ps at FF.
For ``clk_csr`` the views give 142.5 to 143.6 ps at SS, 105.3 to 106.6 ps at TT and 83.7 to
85.1 ps at FF, at 0 ps. The views of the revision 1.1 top, made the same way from its own
sign-off run, give ``clk_core`` 542.5 to 642.4 ps at SS, 394.8 to 464.0 ps at TT and 308.7 to
365.1 ps at FF at 0 ps (runs/views.rst).

The port budgets count from the port registers' mean arrival, 627.3 ps at SS in the top
sign-off, which holds the driver's delay. From an edge at the pin with the driver's transition,
that mean is 611.7 ps at SS, 443.2 ps at TT and 345.7 ps at FF, inside the views' range, and
the chip's registers at the streams should be clocked that long after the edge reaches the pin.

Tiles and SRAMs
~~~~~~~~~~~~~~~

Each tile's clock pin is reached earlier than the top's registers by the tile's own insertion
delay, so that the registers of both levels land together. The tiles' registers follow their
clock pins by 285.9 ps at SS, 203.0 ps at TT and 155.8 ps at FF (means of the table above).
The SRAMs' clock pins are tapped off the tree ahead of the register leaves for hold into the
SRAMs at FF, and lead the mean arrival at the top's registers by 41.6 ps at SS, 26.6 ps at TT
and 18.2 ps at FF.

The tree was closed to the specification's 100 ps of skew across the hierarchy. The registers
of both levels spread over 94.8 ps at SS and 48.4 ps at FF (``make clock-skew`` on B9 with
T4), and over 63.8 ps at TT (``make clock-insertion``). The top sign-off, which times the
tiles by their views, gives a register skew of 70.4 ps at SS.

Hold buffers
~~~~~~~~~~~~

Hold repair left 13,134 buffers (BUFx2 and BUFx4) in the final top. They take 1,088.8 um2,
or 9.7% of its 11,197.5 um2 of standard cells, and are 17.0% of its 77,479 standard cells
(``make hold-buffers`` on B9). 11,785 are at the top level and 1,349 inside the units, 1,126
of these in the SRAM wrappers. 261 buffers drive 278 SRAM input pins directly. Each buffer is
counted once, by the kind of pin where its chain of hold buffers ends:

===================================  =======  ========
chain ends at                        buffers  end pins
===================================  =======  ========
scan input (SI)                      7,896    5,107
flop D                               2,882    1,331
other gate input                     1,751    1,064
SRAM input                           347      278
output port                          78       30
a scan input and a gate input        179
a flop D and a gate input            1
total                                13,134   7,810
===================================  =======  ========

828 of the buffers at gate inputs end one gate ahead of an SRAM input. The causes are these:

- Scan links. 5,093 of the 5,105 buffered links between flops join flops on different leaf
  nets of the clock tree. There, the hold check at FF keeps the derates of the clock paths
  below the point where they part.
- SRAM inputs. The SRAMs' typical views ask 50 ps of hold at every corner, and their clock
  pins lead the top's registers by only 18.2 ps at FF.
- Input ports. 513 buffers stand in chains that start at ``s_kv_tdata``, ``s_qd_tdata`` and
  ``m_ret_tready``, whose minimum input delay is zero.

The buffers are signed off with the block and ask nothing of the chip.

Port budgets
------------

Each interface leaves a share of the period outside the block, for inputs and outputs alike.
The minimum input and output delays are zero. Every input, the clocks included, is driven by
``BUFx4_ASAP7_75t_R`` and every output is loaded with 4 fF, in the functional and shift
constraints and in the locked limits. The figures below hold for that driver and load, so a
longer chip wire needs a buffer beside the pin.

====================  =============  ======  ===================
interface             clock          share   time outside
====================  =============  ======  ===================
``s_kv_``             ``clk_core``   40%     416.6 ps
``s_qd_``             ``clk_core``   45%     468.7 ps
``m_ret_``            ``clk_core``   50%     520.8 ps
``csr_``              ``clk_csr``    40%     2,000 ps
``scan_`` (shift)     both, 100 MHz  40%     4,000 ps
resets                asynchronous   none
====================  =============  ======  ===================

The resets have no budget. Inside the block, ``rst_core_n`` also feeds the retire unit's
synchronizer by the south-east pins, and that path is bounded to two core periods.

The next table gives the sign-off's worst slack at the ports in ps, from the top sign-off on B9.
An input's figure is the worst slack of an endpoint whose worst path starts at the group's
ports, and an output's is the slack at the port itself. None of the paths behind these figures
runs through an SRAM. The table is generated by ``scripts/integration_ports.tcl``
(``make integration-ports``), which also lists the path behind each figure.

Generated by scripts/integration_ports.tcl from the sign-off's timing tables (make integration-ports).

=====  ===========  ===  =====  ======  ========  ========  ========  =======  =======  =======
mode   ports        dir  count  budget  setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
=====  ===========  ===  =====  ======  ========  ========  ========  =======  =======  =======
func   ``s_kv_*``   in   130    40%     59.3      231.7     319.0     117.3    65.6     37.9
func   ``s_kv_*``   out  1      40%     200.9     314.4     380.0     285.4    191.9    138.3
func   ``s_qd_*``   in   130    45%     27.5      182.3     265.0     25.7     18.6     13.2
func   ``s_qd_*``   out  1      45%     174.0     278.4     337.8     297.5    201.3    145.8
func   ``m_ret_*``  in   1      50%     10.7      163.4     244.6     86.6     55.8     38.3
func   ``m_ret_*``  out  130    50%     187.2     293.9     353.8     152.7    99.4     68.4
func   ``csr_*``    in   42     40%     2404.8    2591.3    2691.7    167.6    110.9    77.6
func   ``csr_*``    out  33     40%     2507.4    2661.8    2748.8    229.1    161.1    118.3
func   ``rst_*``    in   2      -       502.9     1023.7    1312.0    -        -        -
shift  ``scan_*``   in   39     40%     5510.2    5638.7    5710.1    61.7     51.0     40.8
shift  ``scan_*``   out  37     40%     4907.0    5252.9    5451.6    262.0    180.0    132.3
=====  ===========  ===  =====  ======  ========  ========  ========  =======  =======  =======

The tightest figures are ``m_ret_tready`` into the retire unit's count register (+10.7 ps of
setup at SS), which is also the block's worst setup slack, and the Q/dO stream's data into
its input registers (+13.2 ps of hold at FF). Chains 0 to 31 pass straight into the tiles, whose timing
views carry no scan arcs, so the scan inputs above cover chains 32 to 36 only. The tiles'
chain ports are timed flat in shift by ``make flat-timing-final`` (at SS, setup +3,191.0 ps and
hold +21.7 ps over the whole design).

Parasitics
----------

The hand-off holds a SPEF for each corner (``sanya_atb_ss.spef``, ``sanya_atb_tt.spef`` and
``sanya_atb_ff.spef``), each the extraction that the top's sign-off run timed at that corner,
with ``|`` as its divider because flattened names hold slashes. ASAP7 has one extraction rule
set, so the three files are equal. The tile's views carry the tile's sign-off extraction in the
same way, for flat timing with ``read_spef -path`` on each tile instance.

Timed in OpenSTA with the hand-off netlist, SPEF and written SDC of each mode, the views give
sign-off's worst slacks (``make views-read`` on B9 against the top sign-off on B9), in ps:

=====  ======  ==================  ==================
mode   corner  setup, views /      hold, views /
               sign-off            sign-off
=====  ======  ==================  ==================
func   SS      10.18 / 10.72       24.78 / 25.68
func   TT      163.50 / 163.39     19.28 / 18.63
func   FF      245.43 / 244.56     4.94 / 4.94
shift  SS      3249.19 / 3249.19   43.27 / 25.68
shift  TT      3824.18 / 3824.18   26.32 / 18.63
shift  FF      4143.45 / 4143.45   14.98 / 4.94
=====  ======  ==================  ==================

The written SDC counts port delays from one register for all corners, where sign-off chooses
one for each, and that moves a port path by up to 0.9 ps. The shift mode's hold differs for the
reason given under the caveats below.

Resets
------

Both resets are active low and asynchronous at their pins. Each is synchronized in its own
domain by a two-stage synchronizer that asserts at once and releases on the second edge, and
the logic behind it resets synchronously, so both clocks must run while a reset is held.
Either reset clears both sides of the register handshake. The full rules are in the interface
document (Sanya-ATB interface, section Resets), and the release order inside the block in the
specification (Sanya-ATB specification, section Clocks and resets).

=====================================  ==========================================  ===================================
item                                   ``rst_core_n`` alone                        ``rst_csr_n`` alone
=====================================  ==========================================  ===================================
``s_kv_tready``, ``s_qd_tready``       0 from the assertion, without a clock       unaffected
                                       edge, and 0 after release until the next
                                       START
``m_ret_tvalid``                       can stay 1, and a beat can transfer, up     unaffected
                                       to the second ``clk_core`` edge after
                                       ``rst_core_n`` falls at the pin, then 0
                                       until the next START after release
``csr_ack``, ``csr_rdata``             0 from the first ``clk_csr`` edge after     same
                                       the assertion until a new access
                                       completes
``csr_req``                            not taken while either reset is active      same
registers and running pass             reset values, the pass is abandoned and     kept, the pass completes
                                       untransferred retire beats are lost
access in flight                       never acknowledged, and performed once on   never acknowledged, and performed
                                       the reset values if ``csr_req`` is still 1  at most once, by the fourth
                                       when the port leaves reset                  ``clk_core`` edge after the first
                                                                                   ``clk_csr`` edge that follows the
                                                                                   assertion; a ``csr_req`` that is 1
                                                                                   at that ``clk_csr`` edge is not taken
                                                                                   until it has been 0
release                                core logic on the second ``clk_core``       port on the fourth ``clk_csr``
                                       edge, partial-sum buffer one edge, tiles    edge after both resets are high
                                       two edges and retire output up to two
                                       edges later, port on the fourth
                                       ``clk_csr`` edge after both are high
=====================================  ==========================================  ===================================

Both resets together act as the core reset. Only the signals listed are specified during a
reset. After release:

- A register request may be raised in the first ``clk_csr`` cycle after a reset ends. It stays
  pending under the four-phase rule, is taken as soon as the port leaves reset, and is
  performed once.
- No stream moves a beat until a pass starts. ``s_kv_tready`` and ``s_qd_tready`` rise five core
  cycles after the core performs the START write at the earliest.

The bench runs ``reset_core`` and ``reset_csr`` reset each domain alone during a pass, with an
access in the first cycle after the reset ends, and both pass (top sign-off on B9, bench).

Power
-----

The top's grid runs M6 and M7 straps every 10.8 um down to the tiles' and SRAMs' M5 straps,
under a mesh of M8 and M9 straps, 1.6 um wide with 1.6 um between a VDD and a VSS strap, every
30 um (offset 6 um). M8 runs east-west and M9 north-south, and the M9 straps are the block's
supply pins (table above). Neither layer has a strap over the notch.

The drop analyses fed the block at one 10 um bump on each crossing of a net's M8 and M9
straps, 241 bumps per net at a 30 um pitch in both directions, with VDD crossings at
x, y = 10.28 + 30k um and VSS at 7.08 + 30k um inside the L. The feed points are written by
``scripts/bump_feeds.tcl`` (``make bump-feeds``) from the final DEF, and the figures below hold
for these feeds only.

The 3% static drop per rail is shared as 2% at the top and 1% in the tile. The top's sign-off
counts the SRAMs at their Liberty power plus the requirements' estimates, and the own check
(``make ir-drop``) at the estimates alone, both with the tile at its own run's power. The tile
is fed over its M5 pins in its sign-off and from the top's M6 straps in the own check.

=====================  =====  ==========================  ==========================
level                  share  sign-off, VDD / VSS         own check, VDD / VSS
=====================  =====  ==========================  ==========================
top (B9)               2%     1.635% / 1.531%             1.86% / 1.71%
                              (11.4 mV / 10.7 mV)         (13.04 mV / 11.97 mV)
tile (T4)              1%     0.184% / 0.169%             0.37% / 0.39%
                              (1.29 mV / 1.18 mV)         (2.60 mV / 2.71 mV)
both, worst points     3%     1.82% / 1.70%               2.23% / 2.10%
=====================  =====  ==========================  ==========================

The last row adds the worst points of both levels, which need not lie one above the other.
The drops are taken at 0.70 V, at the power of the sustained workload.

The top's sign-off gives 310.1 mW at the sustained workload (mode func, TT, activity from the
bench run ``sustained_workload`` without cell delays, so glitch power is left out):

==================================================  ========  ===========================
part                                                mW        from
==================================================  ========  ===========================
top cells (clock 4.35, registers 6.73, logic 8.39)  19.5      top sign-off on B9
eight tiles at 10.76 mW                             86.1      tile sign-off on T4
16 SRAMs, power of their Liberty models             44.5      top sign-off on B9
16 SRAMs, estimates (12 x 12 mW, 4 x 4 mW)          160.0     top sign-off on B9
total                                               310.1
==================================================  ========  ===========================

The SRAMs account for 204.5 mW, two thirds of the total, and the requirements' estimates alone
(160 mW) for half of it, so the total is an estimate. 64 blocks draw 19.8 W at this workload.

Test
----

The block has full scan in 37 chains, each within one clock domain. Chains 0 to 31 are the
tiles' own, four a tile (``scan_in[4t+3:4t]`` and ``scan_out[4t+3:4t]`` for tile t), chains 32
to 35 are the top's core chains and chain 36 the register port's. Lengths and polarities are
those of ``make scan-shift-top`` on the final netlists, which shifted every chain and passed.
``make check-final-tile`` and ``make check-final-top`` count the same lengths in the final DEFs.

==================  ==============  ============  =================================  ==========================
chains              ports           clock         flops                              scan_out against scan_in
==================  ==============  ============  =================================  ==========================
0 to 31 (tile t,    ``[31:0]``      ``clk_core``  1,648 in each tile's chains 0 to   non-inverting in chains 0
chains 4t to 4t+3)                                2, 1,645 in its chain 3            to 2, inverting in chain 3
32 to 35            ``[35:32]``     ``clk_core``  3,425, 3,425, 3,425, 3,423         inverting
36                  ``[36]``        ``clk_csr``   75                                 inverting
==================  ==============  ============  =================================  ==========================

=======================  ================  ======================
pin                      func              shift
=======================  ================  ======================
``scan_mode``            0                 1
``scan_en``              0                 1
``clk_core``             960 MHz           100 MHz
``clk_csr``              200 MHz           100 MHz
=======================  ================  ======================

In shift every clock gate is held open by its test enable on ``scan_en``, and the reset
synchronizers are bypassed under ``scan_mode``. The shift simulation held both resets high
and every functional input at 0. Ten flops at the top belong to no chain: both stages of the
four reset synchronizers and the first stage of each of the register port's two toggle
synchronizers.

Caveats and open items
----------------------

Both SRAM macros have typical views only, read at every corner with 10% derates. Every figure
that rests on them is an estimate: timing through the SRAMs, the arrival at their clock pins,
the SRAM power and the drops that follow from it.

Open items as they stand:

- The bench's runs take 21.4 to 27.3 s of simulation in sign-off, over the 20 s aimed at.
- The equivalence of the RTL and the final netlists rests on 20,000 random cycles, not on a
  proof, for 129 of 47,730 compare points at the top and 61 of 19,835 in the tile.
- The crossing check takes the reset's reach past its synchronizers on written reasons,
  without proof.
- The hand-off abstract's SIZE is the bounding box of the L, as LEF requires. Its
  obstructions leave the notch free, but a chip tool that places by SIZE alone still needs
  the notch declared free in the chip's floorplan.
- In the shift mode, OpenSTA passes only the falling edge through the kit's clock gates held
  open by ``scan_en``, so a plain session on the views leaves the gated registers' hold paths
  out and reads 43.3, 26.3 and 15.0 ps of hold at SS, TT and FF, against sign-off's 25.7, 18.6
  and 4.9 ps. Shift-mode hold must be taken from the sign-off report or from a timer that
  passes the rising edge through an open gate.
- Only the functional and shift modes are constrained. Scan capture (``scan_mode`` 1,
  ``scan_en`` 0) is not timed, and the project has no test patterns.

The item on the planned cell counts is closed, since the locked counts are now 26,000 in the
tile and 46,000 at the top.
