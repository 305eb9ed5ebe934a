Revision 1.2 baseline
=====================

Before any change of revision 1.2 we measured release 1.1 with the project's own scripts, on
a clean rebuild of 3d8dd3b (``make THREADS=8 tile top eco1``, 16 min 35 s, final DEFs and
netlists as in the release). The two scripts are new in this revision:

- scripts/hold_buffers.tcl (``make hold-buffers``) counts the buffers that hold repair left
  (instances named ``holdN``) by hierarchy, by the end pin of their chains and now also by
  cause. A scan link is the net from one scan flop's QN to the next flop's SI, taken as
  across leaves when the two flops hang on different nets of the clock tree's last level.
- scripts/power_groups.py (``make power-groups``) sums the instance listing of sign-off's
  power check by unit and by group. The power runs were ``signoff run ... --only power``
  (``make signoff-power``), 16 min for the tile and 14 min for the ECO'd top at two threads,
  with each tile counted at the tile's own figure as sign-off does.

Hold buffers
------------

================================================  ================  ================
cause                                             T4                ECO'd top
================================================  ================  ================
hold buffers in all                               3,068             13,139
scan links across leaves (buffered)               4,271 (2,222)     7,913 (5,095)
scan links inside one leaf (buffered)             2,307 (1)         5,873 (12)
at or one gate ahead of an SRAM input             0                 1,175
flop D directly from an input port                305               1,113
flop D directly from a tile output                0                 295
flop D from a register, directly or by logic      2                 1,474
other gate inputs                                 399               918
================================================  ================  ================

The link counts leave out the few links through an inverter pair (7 in T4, 16 at the top).
B9 gives 7,912 (5,093) and 5,840 (12), the figures that the revision's plan quotes.

At the tile almost every buffer on a scan link sits on a link between leaves, since the chains
were stitched by place before the tree was built. All but 2 of the tile's 246 functional end pins
with a buffer are reached from input ports, whose paths start at the constraints' minimum
input delay of zero.

Power at the workload
---------------------

T4, 10.759 mW (sign-off's figure, run ``--only power`` on T4):

==================  ======  ========  ======
group               cells   mW        share
==================  ======  ========  ======
clock tree          570     1.954     18.2%
clock gates         70      0.048     0.4%
registers           6,589   4.844     45.0%
logic               18,534  3.792     35.2%
hold buffers        3,068   0.122     1.1%
leakage             all     0.027     0.25%
==================  ======  ========  ======

By unit the dot unit takes 4.432 mW, 2.666 mW of it in its 1,955 registers (1.36 uW a
register), because they hold by recirculating their enables and are clocked every cycle. The
gated delay line's 2,312 registers take 0.22 uW each. Of the tile's 2,023 registers that no
clock gate stops, 1,955 are the dot unit's.

The ECO'd top, 310.120 mW, is 8 x 10.759 mW of tiles, 160 mW of the SRAMs' fixed estimates,
44.5 mW of the SRAMs' own Liberty power and 19.5 mW of standard cells:

==================  ======  ========
group               cells   mW
==================  ======  ========
clock tree          1,568   4.273
clock gates         136     0.092
registers           13,817  6.765
logic               49,078  7.843
hold buffers        13,139  0.544
==================  ======  ========

12,172 of the top's 13,817 registers are behind clock gates. The 1,645 that are not take
1.97 mW, most of them in the partial-sum banks (915, 1.19 mW) and the register block (314,
0.37 mW), all small groups that load in most cycles. The softmax-gradient unit's 1,865
registers are gated but load in most cycles (2.27 mW). The SRAMs' Liberty charges 2.69 pJ on
every cycle of their clock pins, ce or not, 2.58 mW for each SRAM: a gate on each SRAM clock is
worth about 34.5 mW at the workload's access rates (3.6% for the band store, 7.1% for the
partial-sum banks, 48.5% for the stager), which this revision leaves for later.

The listings are in build/checks/power_groups/LEVEL (groups.tsv, ungated_registers.tsv) and
the hold reports in build/checks/hold_buffers.
