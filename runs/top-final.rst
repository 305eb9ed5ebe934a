Top, last layout runs (B8, B9)
==============================

B7's whole sign-off failed two items, and each got a change of the flow.

B8: late gated branches
-----------------------

::

    fail port_skew/func/SS/clk_core: 0.053816 ns (at most 0.05208), u_stream_in/kv_hold[43]$_DFF_P_/CLK at 0.6787, mean 0.6249; 128 of 979 port registers over

The register spread across both levels had also grown to 112.4 ps at SS (make clock-skew),
the latest registers being those of bank 0's elements and the stream input's held words at
the west end. The clock path to ``kv_hold[43]`` ran through eleven tree levels to the gate
``u_stream_in/u_kv_hold_gate`` and two more behind it (714 ps at the early derate, against
576 ps for bank 3's capture registers): the tree builder had not balanced some gated
branches. After the tree, every gate whose registers land more than 20 ps after the median
moves to the nearby tap of the root's polarity that corrects the measured lateness, in two
rounds, and a move that doesn't help is taken back. 37 gates moved; the held words went from
55.6 to 27.9 ps late at placement.

B9: slew on the extracted wires
-------------------------------

::

    fail slew/func/SS: 1 pins over; worst u_stager/rebuffer12577/Y 0.3269 ns (at most 0.32)

Repair on the global routes with 10% margins on slew and load, also after timing repair,
left the edge (0.323 ns in the flow's final report), since only extracted wires show it. A
scripted ECO stage on the routed database (flow/top/eco.tcl) repairs slews and loads with
extracted parasitics, legalizes, and routes again the nets of every added, resized or moved
cell (9 nets), then refills and routes in detail: no violation left, no router violation.

.. list-table::
   :header-rows: 1

   * - figure
     - B7
     - B8
     - B9
   * - flow's routed setup / hold (ps)
     - +35.2 / +7.6
     - +39.2 / +7.9
     - +11.7 / +7.7
   * - register spread SS / FF (ps)
     - 112.4 / 55.0
     - 95.1 / 50.7
     - 94.8 / 48.4
   * - flat timing, func SS setup / hold (ps)
     - +34.4 / +7.1
     - +34.4 / +2.6
     - +21.7 / +21.7
   * - flat timing, func FF setup / hold (ps)
     - +255.2 / +7.3
     - +261.8 / +0.6
     - +256.1 / +7.7
   * - sign-off clocks, electrical
     - port_skew fails
     - slew fails
     - see signoff-top.rst

On B9 the worst one-cycle groups at SS are the p/ds paths into tile 7 (+167.2 ps) and the
stall into tile 0 (+179 ps or more); 11,785 hold buffers, none of them at an SRAM input,
and the worst SRAM input has +7.7 ps of hold at FF. Placement WNS is -37.5 ps.
