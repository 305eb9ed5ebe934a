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
stall into tile 0 (+179 ps or more), and the worst SRAM input has +7.7 ps of hold at FF.
Placement WNS is -37.5 ps.

B9's hold buffers
-----------------

This record first gave B9 11,785 hold buffers, none at an SRAM input. That count took only the
buffers at the top level, which drive no SRAM pin themselves. ``make hold-buffers``
(scripts/hold_buffers.tcl) counts every instance that hold repair named ``holdN`` in the final
database, by hierarchy, and follows each through the hold buffers behind it to the pins where
its chain ends. We ran it on a rebuild of B9: its final DEF (sha256 ``ba0c9743...a27a``) holds
77,479 standard cells of 11,197.5 um2, the top sign-off's cell area, and the flow's final
report gives +11.68 ps of setup and +7.66 ps of hold, as in the table above. The top sign-off's
timing of the same rebuild gives +10.7 ps of setup at SS and +4.9 ps of hold at FF, as at
release 1.0. The script's summary on it:

::

    hold buffers: 13134 (BUFx2_ASAP7_75t_R 8629, BUFx4_ASAP7_75t_R 4505)
    area: 1088.8 um2 of 11197.5 um2 of standard cells (9.72%)
    cells: 13134 of 77479 standard cells (16.95%)
    top level: 11785, inside hierarchies: 1349
    driving an SRAM input directly: 261 buffers (0 at the top level), 278 SRAM pins

.. list-table::
   :header-rows: 1

   * - chain ends at
     - buffers
     - end pins
     - mean chain
   * - scan input (SI)
     - 7,896
     - 5,107
     - 1.58
   * - flop D
     - 2,882
     - 1,331
     - 2.49
   * - other gate input
     - 1,751
     - 1,064
     - 1.90
   * - of these, one gate ahead of an SRAM input
     - 828
     - 622
     -
   * - SRAM input
     - 347
     - 278
     - 1.31
   * - output port
     - 78
     - 30
     - 2.60
   * - a scan input and a gate input (the chain forks)
     - 179
     -
     -
   * - a flop D and a gate input
     - 1
     -
     -
   * - total
     - 13,134
     - 7,810
     -

No chain ends at a clock gate, a tile input or a flop's enable, set or reset. 4,939 end pins
sit behind one buffer and 2,871 behind two to eleven. Of the 1,349 buffers inside
hierarchies, 1,126 are in the SRAM wrappers and 223 in the units. The logs agree with the
database: the repair after the tree inserted 40 and 6,474 hold buffers, the repair on the
global routes 342, 1, 28, 128 and 6,121, which makes 13,134. The routed database, the slew
ECO's database and the final one hold the same 13,134, so the ECO removed none.

Other counts. Finding R4-4 of the design review gave 13,135, with 1,350 inside hierarchies.
That is the number of records in the DEF, components and nets together, whose name or last path
element is ``hold`` followed by letters, digits or underscores. The extra record is the net
``u_stall/hold_any``, the stall unit's kept OR of the tiles' ``part_hold`` outputs, and not an
instance. No other instance carries a hold repair's name. Its 278 buffers at SRAM inputs are
278 pins, which 261 buffers drive. Its forward figures (7,901 at SI, 2,882 at flop D, about
1,900 at gates and 347 at SRAM inputs) come from a different rule, which gives each buffer
shared by a forking chain to the first end pin that reaches it going backwards, in the
database's instance order. We applied that rule to B9 and got 7,901, 2,882, 1,926, 347, and 78
at output ports. Of the 179 buffers whose chains fork to a scan input and a gate input, 5 fall
to SI and 174 to gates, as does the one that forks to a flop D and a gate. The script keeps
these buffers in rows of their own, so that no count depends on the order.

Scan links. The chains are stitched by location after placement, before the clock tree
exists, and the tree then clusters its sinks under each clock gate. As a result, 7,919 of the
top's 13,768 flop-to-flop scan links join flops on different leaf nets. Hold buffers sit on
5,093 of those links and on 12 of the 5,849 links within one leaf. A scan link has no logic
between QN and SI. At FF its hold check keeps the 5% early and late derates of the clock
path below the point where the two flops' paths part, and adds 8 ps of uncertainty and the
flop's library hold. Two neighbours in the band store behind one clock gate,
``kv_data[56]`` into ``kv_data[61]``, part two buffers above their flops (FF, shift, final
SPEF):

::

               9.96    0.73  316.64 ^ u_band/kv_data[56]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       1.66   18.80   37.30  353.95 v u_band/kv_data[56]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       0.65    5.37   15.74  369.81 v hold41114/Y (BUFx2_ASAP7_75t_R)
              17.88    0.79  370.71 ^ u_band/kv_data[61]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                       8.00  378.71   clock uncertainty
                     -42.02  336.69   clock reconvergence pessimism
                       8.93  345.61   library hold time
                              24.23   slack (MET)

Without its buffer (15.7 ps) this link would keep about +8.5 ps, but repair aimed at 10 ps to
spare after the tree and at 15 ps on the global routes. We estimated each chain's effect by
taking its own delay off its slack at FF in shift mode on the final SPEF. By that estimate,
964 to 1,195 of the 5,105 buffered links would fail without their buffers, 3,662 to 3,795
would keep 0 to 15 ps, and 248 to 346 more than 15 ps. The range comes from taking the
smaller or the larger of each stage's rise and fall delays, and the estimate leaves out the
buffers' own loads. The 2,826 unbuffered links across leaf nets keep at least +11.3 ps. Most
scan buffers therefore buy the repair's margin on links that cross leaf nets.

SRAM inputs. The SRAMs' views are typical only and ask 50 ps of hold at every corner. The
SRAM clock taps were aimed 50 ps ahead of the registers' median at SS on the placement. That
lead shrinks with the tree's delay, but the hold does not. The routed SRAM clock pins lead the
top's registers by 41.6 ps at SS and 18.2 ps at FF (``make clock-insertion``). A register of
the stream input at the west edge is earlier still. The worst SRAM input at FF in the flow's
final report is launched at 310.1 ps into a clock pin at 353.6 ps, so it needs 81.8 ps
after its own edge:

::

                        310.12  310.12   clock network delay (propagated)
                 61.31   13.11  399.59 v u_stager/g_half[0].u_q_ram/u_ram/wd_in[214] (fakeram7_64x256)
                        353.60  353.60   clock network delay (propagated)
                        -19.67  341.93   clock reconvergence pessimism
                         50.00  391.93   library hold time
                                  7.66   slack (MET)

By the same estimate in func mode, 87 to 103 of the 278 SRAM pins that hold buffers drive
would fail without them, and 143 to 148 would keep 0 to 15 ps.

Where the chains start. 8,805 buffers are in chains that start at a flop, 3,511 at a gate,
305 at a tile output and 513 at an input port (450 on ``s_kv_tdata``, 62 on ``s_qd_tdata``
and one on ``m_ret_tready``), whose minimum input delay is zero. Of the 144 end pins behind
seven to eleven buffers, 83 are D pins of the stream input's ``kv_hold`` and ``kv_word``
registers and 38 are input buffers of ``s_kv_tdata``.

The 1.0 layout is kept as signed off. Stitching the chains again after the tree, by leaf
net, and aiming the SRAM taps at the lead that FF needs would be the places to cut the count.
Neither was tried. The link counts, slacks, starts and the rule of R4-4 above come from
separate timer and database sessions on the final netlists, database and SPEF, one corner
and mode at a time. No script of the project produces them. The flop D and gate chains were
not taken apart further.
