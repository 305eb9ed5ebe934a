Hand-off views and their reading
================================

``make views`` gathers each level's hand-off into build/views/atb_tile and build/views/sanya_atb
from the routed tile T4 and the routed top B9, and then reads every view once in clean sessions
(``make views-read``). Until now it copied the files, and the SDC it handed over was the one
that sign-off reads. That file sources sign-off's clock-arrival script by its absolute path and
takes the port delays' clock arrivals from it, so a timer without that script stops at the
``source`` line, and one that finds it but is not told that the clock tree is built sets every port
delay without a reference pin.

The figures of the first run below are from ``make -j4 views``, ``make views-compare`` and
``make views-read-selftest``, run on 2026-12-23 on commit b64c1a0 with these scripts not yet
committed. Nothing under build/tile or build/top was written again.

A second run changed two views of the top. Its timing views gave clock tree paths that did not
agree with the measured insertion delay, and every level's SPEF was the flow's extraction, not
the one that sign-off timed. Both are described under their own headings below, with the
figures of ``make views`` and ``make views-read`` run on 2026-12-23 on commit 5eb5149 with the
new scripts not yet committed, for release 1.0's top (``VIEWS_TOP_LEVEL=build/top
VIEWS_TOP_SIGNOFF=build/signoff/sanya_atb``) on B9 and T4 of a clean rebuild and the sign-off
runs of that rebuild, into a folder of trial views. Nothing under build/tile or build/top was
written again.

What make views writes
----------------------

Each folder holds the views below, a reports.txt and MANIFEST.txt, which lists every file with
its size and SHA-256, the commit, whether the tree was clean, and the routed database the views
came from.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - file
     - contents
     - made from
   * - LEVEL.gds
     - layout; at the top the SRAMs are empty cells, as the kit has no layout for them
     - the flow's 6_final.gds
   * - atb_tile.lef, atb_tile_ss/_tt/_ff.lib
     - the tile's abstract and timing views
     - copies of the flow's views, which the top was built and signed off with
   * - sanya_atb.lef, sanya_atb_ss/_tt/_ff.lib
     - the top's abstract and timing views
     - flow/top/views.tcl, one corner a session with sign-off's parasitics; the abstract as
       below, the clock tree paths as under their own heading
   * - LEVEL.v
     - final netlist without fill, decap and tap cells (28,267 in the tile, 341,083 at the
       top), which have no timing view
     - the final database, written by scripts/views_netlist.tcl
   * - LEVEL_ss/_tt/_ff.spef
     - parasitics of each corner
     - the level's sign-off run (parasitics/CORNER.spef), by scripts/views_parasitics.py
   * - LEVEL_func.sdc, LEVEL_shift.sdc
     - constraints with every figure resolved, nothing sourced
     - constraints/ by scripts/views_sdc.tcl
   * - signoff_report.json, reports.txt
     - sign-off's report, its verdict and figures, whether its inputs match the build, and the
       result lines of the own checks' last logs, or "not present"
     - build/signoff/LEVEL, build/checks

At this run both reports said SIGNOFF PASS with all their build and constraint inputs
unchanged. Every own check had its log except the four-state reset, whose reports.txt line
reads ``reset_4state: not present (build/checks/reset_4state/sim.log)``. Views are made
without any report.

The top's abstract
------------------

The layout tool writes the top's abstract as a 745.2 x 372.6 um box obstructed on every layer
from the wells to Pad, the notch included, although the final DEF has no instance, supply
shape or wire in the notch. A chip reading it would see the notch as taken and could put no
bump on the Pad layer over the block's M9 supply pins. scripts/views_lef.py therefore writes
the hand-off abstract of the top from the flow's: every obstruction over the whole box becomes
the two rectangles of the L taken from the final DEF's die polygon, and the Pad obstruction is
dropped, since the block draws nothing above M9. SIZE stays the bounding box, because LEF
knows no other outline, and the kit's technology file defines no OVERLAP layer. The pins,
the supply pins on the M9 straps included, are unchanged. The tile's abstract is copied as
it is. The script stops on an abstract whose SIZE is not the DEF's box, or that has no supply
pin on the named layer, as two faulty copies of the top's abstract showed::

    FAIL views_lef: SIZE 745.2 x 380.0 of .../bad_size.lef is not the DEF's die box
    FAIL views_lef: .../no_power.lef has no power pin on M9

``make views-read`` read the new abstract in the layout tool and in OpenROAD without a message,
with its 548 signal pins equal to the netlist's.

Self-contained SDC
------------------

scripts/views_sdc.tcl reads the source SDC as a sequence of complete Tcl commands, copies
comments and blank lines, and runs each command at the global level with the constraint
commands wrapped, so that each call is written once the timer has taken it: object lists as
``get_ports``, ``get_pins``, ``get_clocks`` or ``get_lib_cells`` on the names they hold,
numbers as computed. In place of the ``source`` of sign-off's clock-arrival script it writes
``set_propagated_clock`` and, after each ``at_mean_arrival``, a comment with the chosen
register and its arrival. Up to revision 1.2's views the session chose the reference pins
itself, with SS and FF loaded together, so each clock had one reference pin near the mean
arrival at both corners::

    # clk_core: the register nearest the mean clock arrival with SS and FF loaded together,
    # u_retire/g_pair[2].late_beat[90]$_DFF_P_/CLK, arriving at 616.5 ps at SS and 331.3 ps at FF when chosen
    ...
    set_input_delay -clock clk_core -reference_pin [get_pins {u_retire/g_pair[2].late_beat[90]$_DFF_P_/CLK}] -max 416.64 [get_ports {

On T5 that choice lay 7.46 ps before the SS mean in shift mode, and the views' shift setup
read 11.22 ps apart from sign-off's (runs/r12-top.rst, Hand-off views): the two-corner
session read T5's registers 5 ps apart from single-corner sessions at FF, and under the
shift case analysis timed the registers behind clock gates about 6 ps early at SS. The
reference pins now come from scripts/views_reference.tcl, which writes every register's
clock arrival in a session of each corner alone on the hand-off netlist and the corner's SPEF
with the functional constraints, marking the registers whose clock passes a gate. The SDC
names the register whose largest distance from the corner's mean at SS, TT and FF is least;
in shift mode only among registers whose clock passes no gate, since a gate held open passes
no rising edge in OpenSTA. On B10 (make views-r12 at 9c2cf94)::

    # clk_core: the register nearest the mean clock arrival at SS, TT, FF, each corner timed alone,
    # among all 13739 registers: u_stager/g_ld_buf[1].g_ld_kind[0].g_ld_group[1].group_rows[92]$_DFF_P_/CLK, off the mean by +0.1 ps at SS, +0.0 ps at TT, -0.0 ps at FF

The same scripts on the 1.1 layouts (``make views VIEWS=build/views_r11_new
VIEWS_TILE_SIGNOFF=build/signoff_slack/atb_tile
VIEWS_TOP_SIGNOFF=build/signoff_slack/sanya_atb_eco1 THREADS=6`` at commit 1e15ee7's
scripts, against the slack-only sign-off runs of ``make views-r11-reference``, 19 min) read
43 of 43 checks passed, every slack within 1.22 ps of sign-off's (T4's shift setup at FF).
T4 has 2,023 registers outside its clock gates, and the shift SDC's lies within 0.1 ps of
the mean at every corner; T5, whose dot unit the power patch put behind gates, has 138, the
nearest 3.3 ps off, and its shift setup reads 4.81 ps apart from sign-off's at SS
(runs/r12-top.rst).

The top's functional SDC is 2.3 MB, because the reset ports' false path to
``all_registers -data_pins`` is written as its 47,489 pins.

scripts/views_sdc.tcl first ran in the layout tool, where the tile's timing views are written.
Its functional SDCs matched the source, but in shift mode it chose a register behind a clock gate
held open by ``scan_en`` (u_update/g_lane[1].u_lane/g_entry[2].value[18] in the tile). The
timer clocks that register on the falling edge only under the shift case analysis, so every
port delay that counted from it had no arrival, and the timer said nothing while reading it.
The reading check caught it::

    FAIL views_read atb_tile session shift SS: 1 messages, such as [timing] Error: read_views.tcl, 109 no rising edge in 'report_arrival stall'

The SDC is therefore resolved in OpenROAD, the timer that sign-off runs, where sign-off's
clock-arrival script counts only registers clocked on the rising edge. tools/README.rst has the cause.

Written SDC against the source SDC
----------------------------------

``make views-compare`` times each level, mode and corner twice in OpenSTA on the views: once
with the written SDC, and once with the source SDC, its clock-arrival script and a built
clock tree, one corner a session as in sign-off. Both sessions write the constraints that the timer holds
(``write_sdc``). These were equal in all eight pairs except for the reference pins, since
sign-off's script picks the register nearest the mean of the one corner loaded. The figures, in ps:

.. list-table::
   :header-rows: 1

   * - level, mode, corner
     - setup WNS, written / source
     - hold WNS, written / source
     - port, early and late arrival, written / source
   * - tile func SS
     - 38.18 / 38.18
     - 28.45 / 28.45
     - stall 261.18, 778.78 / 260.42, 779.50
   * - tile func FF
     - 234.41 / 234.67
     - 10.00 / 10.00
     - stall 143.35, 636.83 / 143.31, 636.56
   * - tile shift SS
     - 3493.34 / 3492.87
     - 31.53 / 31.53
     - stall 265.57, 6308.31 / 264.79, 6308.78
   * - tile shift FF
     - 3701.48 / 3700.91
     - 11.70 / 11.70
     - stall 145.19, 6167.50 / 145.46, 6168.07
   * - top func SS
     - 7.53 / 7.76
     - 32.81 / 32.81
     - s_kv_tvalid 570.27, 1079.41 / 569.32, 1079.17; csr_req 142.48, 2163.06 / 142.45, 2163.17
   * - top func FF
     - 243.90 / 244.58
     - 7.72 / 7.72
     - s_kv_tvalid 316.31, 785.12 / 315.91, 784.44
   * - top shift SS
     - 3204.71 / 3204.71
     - 43.65 / 43.65
     - s_kv_tvalid 576.01, 4666.15 / 575.49, 4662.24
   * - top shift FF
     - 4123.08 / 4123.08
     - 15.04 / 15.04
     - s_kv_tvalid 323.21, 4374.13 / 321.28, 4370.98

The early arrival at an input is the reference register's early clock arrival (``-min`` is
0) and the late one its late arrival plus ``-max``, so each difference is that between two
registers near the mean. In the functional mode they stay under 1 ps. Where the worst setup
path starts at a port, its slack moves by the same amount, at most 0.68 ps, and every worst
hold slack is equal. In the top's shift mode the register chosen for both corners lies about
2 ps from each corner's mean, and the late arrivals differ by up to 3.9 ps against a 10 ns
period.

These figures are not sign-off's (top setup +10.7 ps at SS, hold +4.9 ps at FF), since
sign-off times its own extraction, described below.

Parasitics
----------

Sign-off extracts SS, TT and FF from ASAP7's one rule set, and its three SPEF files of each
level are byte-equal. The first run handed off one SPEF, the flow's extraction, which uses the
technology LEF's via resistances where sign-off sets its own, so against sign-off's:

=========  ===============================  ==============================
level      wire capacitance, flow's         resistance over all nets,
           against sign-off's               flow's against sign-off's
=========  ===============================  ==============================
tile       21.00 pF against 18.76 pF        2.0% lower
top        318.57 pF against 303.79 pF      1.1% lower
=========  ===============================  ==============================

The flow's SPEF keeps ``/`` as its divider and writes flattened names such as
``u_band/_0001_`` unescaped. OpenSTA and the layout tool read it, but OpenROAD left 44,291 of
the top's drivers unannotated, so that copy took ``|`` as its divider.

The second run hands off each corner's SPEF from the level's sign-off folder
(``parasitics/SS.spef`` and so on), which already has ``|`` as its divider.
scripts/views_parasitics.py copies them only if the run's report.json lists the level's final
DEF with its present checksum, the file names the design, and the divider is ``|``. Given
the revision 1.1 top's DEF with release 1.0's sign-off run, and the tile's run for the top, it
stopped::

    FAIL views_parasitics: the run in build/signoff/sanya_atb did not read build/eco1/6_final.def
    FAIL views_parasitics: build/signoff/atb_tile/parasitics/SS.spef is not of sanya_atb (*DESIGN "atb_tile")

The sign-off SPEF leaves 32 of the top's drivers and 17 of the tile's unannotated, all unloaded
outputs, tie cells or, in the tile, the unread input ``ctl_beat[2]``. The reading check took
that input for a connected driver, because it looked for pins only, and now also finds ports.

The reading check compares each level's worst setup and hold slacks in each mode and corner
with the figures of its sign-off report, and passes within 2 ps. Timed with sign-off's
parasitics, in ps:

=====================  ======================  ======================  =====================
level, mode, corner    setup, views /          hold, views /           with the flow's SPEF
                       sign-off                sign-off                (first run), setup,
                                                                       hold
=====================  ======================  ======================  =====================
tile func SS           43.96 / 43.96           27.59 / 27.59           38.18, 28.45
tile func TT           182.56 / 182.27         17.67 / 17.67
tile func FF           235.56 / 235.24         9.62 / 9.62             234.41, 10.00
tile shift SS          3496.28 / 3495.70       31.36 / 27.59           3493.34, 31.53
tile shift TT          3634.88 / 3634.73       18.07 / 17.67
tile shift FF          3701.73 / 3701.72       11.43 / 9.62            3701.48, 11.70
top func SS            10.18 / 10.72           24.78 / 25.68           7.53, 32.81
top func TT            163.50 / 163.39         19.28 / 18.63
top func FF            245.43 / 244.56         4.94 / 4.94             243.90, 7.72
top shift SS           3249.19 / 3249.19       43.27 / 25.68           3204.71, 43.65
top shift TT           3824.18 / 3824.18       26.32 / 18.63
top shift FF           4143.45 / 4143.45       14.98 / 4.94            4123.08, 15.04
=====================  ======================  ======================  =====================

The first run did not time TT. The remaining functional differences come from the written
SDC's reference pins, chosen once for SS and FF, where sign-off chooses one register for each
corner. The largest is 0.90 ps, on the top's hold at SS. The flow's SPEF had moved the worst
slacks by 2.8 to 5.8 ps.

The shift mode's hold is listed and not judged. Under ``scan_en`` OpenSTA passes only the
falling edge through the kit's clock gates (below), so a plain session leaves the gated
registers' hold paths out, and the top's views read 10.0 ps more hold at FF than sign-off.
Sign-off reads the gates with both edges. The layout tool, which also passes both, gave the
tile's shift figures within 0.14 ps of sign-off's, but the top's shift hold 1.8 ps and its
shift setup 13.0 ps apart from them, so it was not taken as the reference either.

Clock tree paths of the top's timing views
------------------------------------------

The integration notes measure the insertion delay to the registers of both levels as 567.5 to
662.3 ps at SS (``make clock-insertion``), while the top's timing views carried a
``min_clock_tree_path`` and ``max_clock_tree_path`` of 508.8 to 645.6 ps at SS for an ideal
edge on ``clk_core``. The views were written by the layout tool's write_timing_model in
flow/tile/views.tcl. Timing the same session per pin, with and without the derates, showed
what the layout tool takes:

- the earliest and latest sink over every clock pin, SRAM clock pins included. The minimum
  508.8 ps was the clock pin of ``u_band/g_half[1].u_v_ram/u_ram``, whose tap leads the
  registers by design, and not a register.
- the earliest early and the latest late arrival, with the derates taken out. Early and late
  timing load each net with the low and the high end of the pins' capacitance ranges, so the
  two arrivals of one register differ by about 4% beyond the derates: 618.0 and 645.6 ps at
  the latest register, whose midpoint is 632.5 ps.
- the flow's own extraction, and an ideal edge at the port. The measurement drives the port
  with the constraints' ``BUFx4_ASAP7_75t_R``, whose own delay of 15.6 ps at SS it counts, and
  whose 46 ps transition adds about 14 ps more down the tree.

The top's views are now written by flow/top/views.tcl, one corner a session, from the routed
top with sign-off's SPEF of the corner. The Liberty of write_timing_model is kept, and each
clock tree path table is written again: for each transition of the table's template the session
sets that transition on the clock port and takes the earliest and the latest register
insertion delay, midway between early and late arrival, from the port's own edge. Top registers
are timed directly. Each tile adds its own registers from a table made by
flow/top/views_tile_clock.tcl on the routed tile alone with its sign-off SPEF, at eight
transitions from 0 to 320 ps, read at the transition at the tile's clock pin. SRAM clock pins
and clock gates are left out. The tile's own views stay as the flow writes them, since they
enter the tile's stage sums. Its figures, 254.2 to 292.8 ps at SS for an ideal edge, cover its
clock gates and early and late arrivals too, against 261.3 to 280.7 ps for its registers, and
they serve only the top's timing.

From the session logs (``make views``, top B9), for a rising edge on ``clk_core`` at 0 ps:

::

    clk_core: 13705 registers and the registers of 8 blocks (atb_tile 8)
    clk_core rise min_clock_tree_path at 0 ps: layout tool 522.04, registers 542.47
    clk_core rise max_clock_tree_path at 0 ps: layout tool 655.54, registers 642.31

======  ====================  ====================  ====================  ====================
corner  layout tool, flow's   layout tool,          views now, 0 ps       views now, 40 ps
        SPEF, 0 ps            sign-off's SPEF
======  ====================  ====================  ====================  ====================
SS      508.8 to 645.6        522.0 to 655.5        542.5 to 642.3        555.2 to 655.0
TT      377.2 to 463.4        382.4 to 473.8        394.8 to 464.0        404.7 to 473.9
FF      294.7 to 360.2        299.5 to 372.1        308.7 to 365.1        315.6 to 372.0
======  ====================  ====================  ====================  ====================

``make views-read`` checks them with flat timing of the hand-off netlists and SPEFs of both
levels in the layout tool (scripts/read_views_clock.tcl, through the project's flat loader
scripts/flat_design.tcl): the written functional SDC without its driving cell and its path
exceptions, which move no clock arrival, a transition of 0 and of 40 ps set on both clock ports,
and the same midway arrivals at every register of 66,417 on ``clk_core`` and 78 on ``clk_csr``.
The view's table is read at the same transitions, and every figure of both clocks, both edges
and both bounds must lie within 2 ps. All 48 came within 0.12 ps:

::

    PASS views_read sanya_atb clock tree paths SS: clk_core 542.47 to 642.31 ps at 0 ps; clk_core 555.18 to 655.02 ps at 40 ps; clk_csr 142.45 to 143.62 ps at 0 ps; clk_csr 157.20 to 158.37 ps at 40 ps, flat timing within 0.09 ps (within 2 ps)
    PASS views_read sanya_atb clock tree paths TT: ... flat timing within 0.10 ps (within 2 ps)
    PASS views_read sanya_atb clock tree paths FF: ... flat timing within 0.12 ps (within 2 ps)

The earliest registers differ by 0.08 to 0.12 ps, where the tile is timed alone and from an
ideal edge at its pin. The same session then puts the constraints' driver on the clock ports
and lists, unjudged, 572.1 to 672.0 ps at SS, 412.0 to 481.2 ps at TT and 319.5 to 376.0 ps at
FF. Against the views at the driver's transitions (45.7, 30.2 and 21.7 ps) that is the driver's
own delay of 15.6, 9.4 and 6.4 ps. Against ``make clock-insertion``, which drives the port the
same way on the flow's extraction, sign-off's extraction puts the latest register later by 9.7,
10.0 and 13.7 ps.

Revision 1.1
------------

With the variables at their defaults, ``make views`` takes the ECO'd top (build/eco1) with its
sign-off run (build/signoff/sanya_atb_eco1). Once that run had finished (its verdict FAIL,
which the views do not judge), the same commands made and read its views in another trial
folder in 2 min 12 s and 4 min 18 s. ``make views-read`` passed all 43 items. The ECO'd top has
13,739 registers on ``clk_core``, 34 more than B9:

======  ==================  ====================  ====================  ============
corner  clock tree path     setup, views /        hold, views /         against flat
        at 0 ps             sign-off (func)       sign-off (func)       timing
======  ==================  ====================  ====================  ============
SS      542.53 to 642.41    13.10 / 12.43         26.09 / 25.87         0.09
TT      394.81 to 464.03    166.01 / 166.12       19.82 / 19.82         0.10
FF      308.74 to 365.11    246.77 / 246.37       5.01 / 5.01           0.11
======  ==================  ====================  ====================  ============

The shift mode's setup equalled sign-off's at every corner, and its hold read 43.27, 26.32 and
15.04 ps against 25.87, 19.82 and 5.01, not judged.

These scripts were then committed (commit 453613a). ``make THREADS=4 views`` on that commit's
scripts, with the build of the ECO'd top from commit c5a9bfd and its whole sign-off run, wrote
the views into build/views and read them: 43 passed, 0 failed, with the figures of the table
above, in 12 min 33 s while two other runs shared the machine. ``make views-read-selftest``
then passed, each of its seven cases failing with its own line.

Reading the views
-----------------

``make views-read`` ran 14 sessions in the first run and runs 21 now, four side by side:

- LEF and the three Liberty views in the layout tool and in OpenROAD, the Liberty views in
  OpenSTA, each Liberty view under a corner of its own
- the netlist, the corner's SPEF and each SDC in OpenSTA, at SS, TT and FF (SS and FF in the
  first run), with the kit's cell Liberty of the corner, the SRAMs' Liberty and, at the top,
  the tile's view of the corner
- at the top, both levels' netlists and SPEFs flat in the layout tool, one corner a session,
  for the clock tree paths
- the GDS in KLayout, in the script itself

It fails on any message that names no file of the kit, a missing file, a checksum that differs
from MANIFEST.txt, a port of the netlist missing from the LEF or a Liberty view or with another
direction, an instance without a timing view, a connected driver without parasitics, a GDS
whose top cell or box differs from the LEF, an SDC line that sources a file, a reported port
without an arrival or required time on its clock's rising edge, a worst slack more than 2 ps
from sign-off's, a clock tree path more than 2 ps from flat timing, or output it can't parse.
In the first run::

    PASS views_read sanya_atb abstract, OpenROAD: LEF macro 745.2 x 372.6 um with 548 signal pins, sanya_atb_ff, sanya_atb_ss, sanya_atb_tt read without messages in 0.4 s
    PASS views_read sanya_atb gds: top cell sanya_atb, 306 cells, box (0, 0) to (745.2, 372.6) um, as the LEF, 2 SRAM cells without layout (fakeram7_256x256, fakeram7_64x256)
    PASS views_read sanya_atb netlist: 77503 instances linked to the Liberty views, 548 ports
    PASS views_read sanya_atb spef: 83209 nets, 30 drivers without parasitics, all of them unloaded or tie cells
    PASS views_read sanya_atb sdc func SS: read without messages, setup WNS 7.53 ps, hold WNS 32.81 ps (75 s)
    PASS views_read sanya_atb pins: 548 ports of the netlist equal the pins of 11 readings of the LEF and the Liberty views
    views_read: 14 sessions, 99 s wall, longest sanya_atb/written/func/FF 77 s; 240 messages of the kit's own files not judged
    views_read: 24 passed, 0 failed

In the second run::

    PASS views_read sanya_atb spef: 83209 nets, 32 drivers without parasitics, all of them unloaded or tie cells
    PASS views_read sanya_atb sdc func SS: read without messages, setup WNS 10.18 ps, hold WNS 24.78 ps (141 s)
    PASS views_read sanya_atb slacks func SS: setup 10.18 ps against 10.72, hold 24.78 ps against 25.68 of sign-off, 0.90 ps apart (within 2 ps)
    PASS views_read sanya_atb slacks shift FF: setup 4143.45 ps against 4143.45 of sign-off, 0.00 ps apart (within 2 ps); not judged: hold 14.98 ps against 4.94
    views_read: 21 sessions, 296 s wall, longest sanya_atb/written/func/FF 150 s; 360 messages of the kit's own files not judged
    views_read: 43 passed, 0 failed

The kit's messages are its ``Warning 1212 ... timing group from output port`` in its SIMPLE
Liberty files, 20 in each timing session. The flat clock sessions are allowed the layout
tool's note that no LEF was read and its note that the driving cell it sets hides the
transition set before.

``make views-read-selftest`` runs the check on copies of the views with one fault each, and
every case failed with its own line. In the first run::

    renamed_pin
      FAIL views_read atb_tile pins: LEF (layout tool) against the netlist: missing stall, extra stal1, other direction none
    truncated_spef
      FAIL views_read atb_tile session func SS: 1 messages, such as [spef] Error: 1670 build/views/selftest/truncated_spef/atb_tile/atb_tile.spef line 576853, syntax error
    source_sdc
      FAIL views_read atb_tile sdc func: build/views/selftest/source_sdc/atb_tile/atb_tile_func.sdc line 20 sources a file: source /opt/signoff/sdc.tcl
    unclocked_reference
      FAIL views_read atb_tile session shift SS: 1 messages, such as [timing] Error: read_views.tcl, 110 stall has no arrival time on a rising clock edge, so its port delay counts from no clock
    missing_view
      FAIL views_read atb_tile files: missing file build/views/selftest/missing_view/atb_tile/atb_tile_tt.lib
    PASS views_read_selftest: every case failed as expected

The second run repeated these on the per-corner SPEFs (the truncated one is now
atb_tile_ss.spef) and added two cases: the tile's SPEFs replaced by the flow's extraction, and
the top's SS view with 5 ps added to the latest clock tree path of ``clk_core``. The first is
read with ``--only timing``, the second with ``--only clock``::

    flow_spef
      FAIL views_read atb_tile slacks func SS: setup 38.18 ps against 43.96, hold 28.45 ps against 27.59 of sign-off, 5.78 ps apart (beyond 2 ps)
    late_clock_tree
      FAIL views_read sanya_atb clock tree paths SS: clk_core 542.47 to 647.31 ps at 0 ps; clk_core 555.18 to 660.02 ps at 40 ps; clk_csr 142.45 to 143.62 ps at 0 ps; clk_csr 157.20 to 158.37 ps at 40 ps, flat timing within 5.00 ps (beyond 2 ps)
    PASS views_read_selftest: every case failed as expected

The source SDC was read without a message on this machine, where sign-off's script exists, and only
the check on ``source`` lines failed it. The unclocked reference is the layout tool's fault
above, made by pointing the shift SDC's reference pins at a flop's data pin.

Timings
-------

=====================================  ==================================================
step                                   wall time, 4 threads
=====================================  ==================================================
``make -j4 views``, empty folder       2 min 54 s
``make -j4 views``, views up to date   98 s, the listings and the reading
copies, netlists, SPEF copies          2 s
tile SDCs (OpenROAD)                   28 s shift, 33 s func
top SDCs (OpenROAD)                    58 s shift, 73 s func
listings and checksums                 1 s a level
``make views-read``                    99 s, the top's functional sessions 75 to 77 s each
``make views-compare``                 167 s
``make views-read-selftest``           85 s
second run, views of both levels       3 min 36 s, the top's SDCs most of it
(``make -j4 views-tile views-top``)
tile register tables                   4 s a corner
top timing views                       16 s a corner
``make views-read``                    4 min 56 s, the top's functional sessions 141 to 150 s
``make views-read-selftest``           8 min 28 s, now timing three corners in every tile case
=====================================  ==================================================

Shift mode in the timer
-----------------------

Under the shift mode's case analysis OpenSTA clocks 4,566 of the tile's 6,589 registers, and
12,172 of the top's 13,807 register clock pins, on the falling edge only (tools/README.rst),
and it times 4,117 hold endpoints in the tile against 13,280 in the functional mode (6,105
against 33,982 at the top). A plain OpenSTA or OpenROAD session on the hand-off views in shift
mode, such as the reading above, therefore leaves the shift paths of those registers out.
Sign-off's own shift timing is not affected: its FF report of the top's last whole run lists
33,822 hold endpoints in shift against 33,817 in func. The written SDCs only keep their port
delays from counting from such a register.

What was not read or checked
----------------------------

- The TT corner was read as a Liberty view only in the first run. The second times it.
- The shift mode's hold slack is listed beside sign-off's and not judged, for the reason
  given under Parasitics.
- The tile's timing views keep the layout tool's clock tree paths, which are not compared with
  anything. They serve the top's timing, not the chip.
- The revision 1.1 views were first made in a trial folder and then by ``make views`` into
  build/views; the release run makes them again (runs/release-1.1.rst).
- ``make views-compare`` was not run again. The SDC writer is unchanged, but it now reads
  sign-off's SS SPEF for both corners, and its rule stops if the SS and FF files differ.
- The GDS is checked for its top cell, box and cell count, not against the netlist or the
  LEF's pin shapes; sign-off's DRC and LVS are the checks of the layout.
- The Liberty views are compared with the netlist by pin and direction, not by their arcs.
- The hand-off netlist is not simulated. The scan shift and equivalence checks ran on the
  flow's netlist, which differs only by the fill, decap and tap cells.
- The port arrivals are checked on one or two ports a clock, which covers every reference
  pin, since each clock has one.
- reports.txt copies sign-off's report and the own checks' lines as they stand, and says
  whether the report's inputs still match the build. ``make signoff`` makes the views after
  the sign-off runs and the own checks, so that they carry that run's reports.
- The kit's SRAM views are used, not handed over.
