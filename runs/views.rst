Hand-off views and their reading
================================

``make views`` gathers each level's hand-off into build/views/atb_tile and build/views/sanya_atb
from the routed tile T4 and the routed top B9, and then reads every view once in clean sessions
(``make views-read``). Until now it copied the files, and the SDC it handed over was the one
that sign-off reads. That file sources sign-off's clock-arrival script by its absolute path and
takes the port delays' clock arrivals from it, so a timer without that script stops at the
``source`` line, and one that finds it but is not told that the clock tree is built sets every port
delay without a reference pin.

The figures below are from ``make -j4 views``, ``make views-compare`` and
``make views-read-selftest``, run on 2026-12-23 on commit b64c1a0 with these scripts not yet
committed. Nothing under build/tile or build/top was written again.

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
   * - LEVEL.lef, LEVEL_ss/_tt/_ff.lib
     - abstract and timing views
     - copies of the flow's views, but for the top's abstract (below)
   * - LEVEL.v
     - final netlist without fill, decap and tap cells (28,267 in the tile, 341,083 at the
       top), which have no timing view
     - the final database, written by scripts/views_netlist.tcl
   * - LEVEL.spef
     - parasitics for SS, TT and FF
     - the flow's 6_final.spef with ``|`` as its divider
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
register and its arrival. The session reads the hand-off netlist and SPEF with SS and FF
loaded together, so each clock has one reference pin near the mean arrival at both corners::

    # clk_core: the register nearest the mean clock arrival with SS and FF loaded together,
    # u_retire/g_pair[2].late_beat[90]$_DFF_P_/CLK, arriving at 616.5 ps at SS and 331.3 ps at FF when chosen
    ...
    set_input_delay -clock clk_core -reference_pin [get_pins {u_retire/g_pair[2].late_beat[90]$_DFF_P_/CLK}] -max 416.64 [get_ports {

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

Sign-off extracts SS, TT and FF from ASAP7's one rule set, and its three SPEF files of the top
are byte-equal. The hand-off has one SPEF for all three. It is the flow's extraction, which
uses the technology LEF's via resistances where sign-off sets its own, so against sign-off's:

=========  ===============================  ==============================
level      wire capacitance, hand-off       resistance over all nets,
           against sign-off                 hand-off against sign-off
=========  ===============================  ==============================
tile       21.00 pF against 18.76 pF        2.0% lower
top        318.57 pF against 303.79 pF      1.1% lower
=========  ===============================  ==============================

The flow's SPEF keeps ``/`` as its divider and writes flattened names such as
``u_band/_0001_`` unescaped. OpenSTA and the layout tool read it, but OpenROAD left 44,291 of
the top's drivers unannotated, so the copy takes ``|`` as its divider. With it, OpenROAD and
OpenSTA leave 30 of the top's drivers (16 of the tile's) unannotated, all unloaded outputs or
tie cells.

Reading the views
-----------------

``make views-read`` runs 14 sessions, four side by side:

- LEF and the three Liberty views in the layout tool and in OpenROAD, the Liberty views in
  OpenSTA, each Liberty view under a corner of its own
- the netlist, SPEF and each SDC in OpenSTA, at SS and at FF, with the kit's cell Liberty of
  the corner, the SRAMs' Liberty and, at the top, the tile's view of the corner
- the GDS in KLayout, in the script itself

It fails on any message that names no file of the kit, a missing file, a checksum that differs
from MANIFEST.txt, a port of the netlist missing from the LEF or a Liberty view or with another
direction, an instance without a timing view, a connected driver without parasitics, a GDS
whose top cell or box differs from the LEF, an SDC line that sources a file, a reported port
without an arrival or required time on its clock's rising edge, or output it can't parse::

    PASS views_read sanya_atb abstract, OpenROAD: LEF macro 745.2 x 372.6 um with 548 signal pins, sanya_atb_ff, sanya_atb_ss, sanya_atb_tt read without messages in 0.4 s
    PASS views_read sanya_atb gds: top cell sanya_atb, 306 cells, box (0, 0) to (745.2, 372.6) um, as the LEF, 2 SRAM cells without layout (fakeram7_256x256, fakeram7_64x256)
    PASS views_read sanya_atb netlist: 77503 instances linked to the Liberty views, 548 ports
    PASS views_read sanya_atb spef: 83209 nets, 30 drivers without parasitics, all of them unloaded or tie cells
    PASS views_read sanya_atb sdc func SS: read without messages, setup WNS 7.53 ps, hold WNS 32.81 ps (75 s)
    PASS views_read sanya_atb pins: 548 ports of the netlist equal the pins of 11 readings of the LEF and the Liberty views
    views_read: 14 sessions, 99 s wall, longest sanya_atb/written/func/FF 77 s; 240 messages of the kit's own files not judged
    views_read: 24 passed, 0 failed

The 240 messages are the kit's ``Warning 1212 ... timing group from output port`` in its
SIMPLE Liberty files, 20 in each timing session.

``make views-read-selftest`` runs the check on copies of the tile's views with one fault each,
and every case failed with its own line::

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

- The TT corner is read as a Liberty view only, not timed.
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
