Corrected limits: planned sizes and outline goals
==================================================

The locked limits were renewed. The planned size (``cells``) is now 26,000 for ``atb_tile``,
the requirements' estimate, and 46,000 for ``sanya_atb``, the estimate as corrected by the
first synthesis of the top (43,861 to 46,017 cells). The outline joined the limits as a goal on
``die_area_um2`` at each level: the top's bounding box of the L between 272,000 and 283,000
um2, and the tile's die between 7,350 and 7,660 um2. The old planned sizes (52,000 and 32,000)
had been listed as a misstatement in signoff/pending; that row is gone.

The project's copies were made equal to the locked ones, and the checks that read the new
figures were run on the final layouts (tile T4, top B9) at commit 98e0ae7, unchanged since.
The goals need the placement check for ``die_area_um2`` and, at the top, the bench for the
throughput goal, so those ran too::

    signoff run signoff/atb_tile.toml --only lock,size,placement,goals -j 4
    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 8 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PARTIAL atb_tile (not signed off): 4 passed

    signoff run signoff/sanya_atb.toml --only lock,size,placement,bench,goals -j 4
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  placement    4 of 4 items passed, 36 s
    PASS  bench        15 of 15 items passed, 71 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PARTIAL sanya_atb (not signed off): 5 passed

A run of ``--only lock,size,goals`` alone fails its goals with "this run measured no figure
die_area_um2", since the figure comes from the placement check.

===========================  ===================  ==================  ==================
figure                       bound before         bound now           measured
===========================  ===================  ==================  ==================
tile cells (synthesis)       52,000 planned       26,000 planned      23,670 counted,
                                                  (at most 39,000)    23,700 synthesized
top cells (synthesis)        32,000 planned       46,000 planned      45,936 counted,
                                                  (at most 69,000)    46,017 synthesized
tile die_area_um2            none                 7,350 to 7,660      7,504.5
top die_area_um2             none                 272,000 to 283,000  277,661.5
top bench_block_pair_cycles  at most 1,054        at most 1,054       1,024
===========================  ===================  ==================  ==================

The size check counts cells without buffers and ties, hence 23,670 and 45,936 against the
synthesized 23,700 and 46,017. Nothing in the floorplan scripts changed.
