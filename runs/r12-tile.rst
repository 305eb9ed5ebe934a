Tile T5
=======

T5 is the tile of revision 1.2: the revision's sources (the power patch gates the dot unit),
T4's outline and pins, and chains stitched after the clock tree. It was built with ``make
THREADS=8 tile-r12`` (2 min 17 s from the stitch stage on) and signed off with ``signoff run
signoff/atb_tile_r12.toml -j 8 --record`` (27 min 46 s).

Stages
------

=============  ====================================================================
stage          what it does
=============  ====================================================================
5_1_tree       port buffers and the clock tree, as in T4's clock-tree stage
5_2_stitch     chains stitched by leaf, scan port buffers, slew and load repair
5_3_repair     setup and hold repair (hold margin 8 ps)
6_route        global route, repair on global routes (hold only where it fails),
               fill, detailed route
=============  ====================================================================

The stitch groups the scan flops of each chain's clock by the net that drives their clock
pins (a leaf of the tree or a clock gate's output) and walks the leaves depth first through
the tree, so that neighbouring leaves share most of their clock path. Chains are cut at leaf
boundaries, balanced and held to T4's length parity. A plain snake through the leaves by
position left 171 scan ends under the margin before repair; the walk through the tree left 3.

Hold
----

Traced at the stitch stage, before repair, the ends that miss hold at FF are 359 flop D pins
reached from input ports, by up to 32.4 ps, 3 flop-to-flop ends inside the margin, and 3 scan
ends. A port path starts from the reference register's early arrival at zero input delay and
is captured at a register's late arrival with no reconvergence credit, which costs about 24
ps, and the uncertainty adds 8 ps. The tree itself is balanced to 10.7 ps at FF.

The margin of 8 ps at the repair stage is the sum of the largest losses seen after it: 2.2 ps
from the placement's estimate to global routes, 2.3 ps from global to detailed routes and 1.5
ps from the flow's extraction to sign-off's. T4's 12 ps kept 4 ps more for flat timing of the
top, but flat timing of B9 over T4 reads every path inside the tile exactly as the tile alone
does (63,304 ends under 40 ps of hold at FF, all equal), so nothing is kept for it. On global
routes hold is mended only where it fails (margin -0.01 ps), since at zero or more the repair
also pads about 240 ends that meet hold, for coupling that sign-off does not time. The margin
moves the count little: 716 buffers at 12 ps, 712 at 7 or 8 ps.

Results
-------

=====================================  ====================  ====================
figure                                 T4 (1.1)              T5
=====================================  ====================  ====================
sign-off                               SIGNOFF PASS, 28      SIGNOFF PASS, 28
setup at SS (sign-off, both modes)     +43.96 ps             +31.95 ps
hold at FF (sign-off, both modes)      +9.62 ps              +7.28 ps
cells at synthesis                     23,700                20,837
cells after layout                     28,863                23,439
standard-cell area                     4,695 um2             4,250 um2
utilization, SLVT share                64.6%, 7.17%          58.5%, 6.11%
power at the workload                  10.76 mW              8.247 mW
hold buffers                           3,068                 712
scan links across leaves (buffered)    4,271 (2,222)         444 (4)
chains                                 1,648, 1,648,         1,644, 1,628,
                                       1,648, 1,645          1,658, 1,659
mutants, all (control)                 28 of 30 (20 of 20)   28 of 30 (19 of 20)
lines and branches covered             99.27%, 99.13%        99.25%, 99.05%
=====================================  ====================  ====================

Sign-off's verdict line::

    SIGNOFF PASS atb_tile_r12: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Its frozen check passed 4 of 4 items against T4 (ports, pins, pin order, outline) and its
goals check the power of 8.247 mW against the 9.7 mW bound. The record check wrote T5's row
into runs/signoff.csv. T5's 712 buffers end at 8 scan inputs, 312 flop D pins and 392 other
gate inputs. Of their 242 functional end pins, 235 are reached from input ports and 7 from
registers.

Power by group and unit (``make power-groups-tile-r12``):

==================  ==========  ==========
group or unit       T4 (mW)     T5 (mW)
==================  ==========  ==========
clock tree          1.954       1.288
clock gates         0.048       0.066
registers           4.844       3.380
logic               3.792       3.444
hold buffers        0.122       0.069
dot unit            4.432       2.640
update unit         2.854       2.846
delay line          0.535       0.538
==================  ==========  ==========

The dot unit's registers take 0.59 uW each behind their gates, against 1.36 uW before. The
tree is smaller because the gated groups hang on 28 gates rather than on the leaves.

Own checks (``make THREADS=4 checks-final-tile-r12``) all passed: the scan shift of the four
chains (0 to 2 not inverting and 3 inverting, as in T4), the layout check, the SLVT share, the
hold-buffer bound of 1,000, the four-state reset and the stall and p/ds checks over the 12
bench runs. The equivalence of the stitched netlist with the revision's RTL was proved
(``make equivalence-tile-r12``).

Not run on T5: flat timing and skew across the hierarchy, which need B10 (runs/r12-top.rst).
Two mutants survive in logic that 1.1 had (the exact path's state resetting into ACCUMULATE,
and a multiplier's zero test that its operands never reach), and one new draw in the control
logic, the delay line's write select of entry 4, part 2 stuck at 1, which rewrites the entry
with the beat that it already holds and is equivalent by that argument, not by a proof.
