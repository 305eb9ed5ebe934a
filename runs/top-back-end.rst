Top, first routed runs (B1 to B4)
=================================

The top went from placement through the clock tree, repair at SS and FF in both modes,
global and detailed routing on M2 to M7, fill, GDS and its views, with eight threads. Figures
are from the flow's own reports (placement parasitics up to the tree, extracted parasitics
after routing) unless a sign-off run is named.

B1: clock pin on the west edge, SRAMs on tree nets
--------------------------------------------------

The SRAMs' clock pins were taken off the tree while it was built and then joined straight to
the tree net one level ahead of the nearest leaf buffer.

- The tree's latency was 463 to 825 ps, and the timer put the registers 183 ps apart.
- Routed: WNS -14.4 ps, TNS -65 ps, hold +1.3 ps, no router violations.
- A sign-off run of slack and electrical (``--only slack,electrical,clocks,corners,parasitics``)
  failed setup at SS by 15.4 ps (``m_ret_tready`` to ``u_retire/credits[3]``), hold at SS by
  3.4 ps on a scan input, max slew on two repair buffers in the register block (0.535 ns
  against 0.32), and found ``s_qd_tvalid`` meeting logic without a buffer.

Reading the arrivals showed the cause of much of the skew::

    clkbuf_9_14__f_clk_core/Y (BUFx2_ASAP7_75t_R)  60.23 fF  471.60 slew  236.42 delay
    ... g_element[6].element[31]$_DFF_P_/CLK        920.00 arrival (median 650)

The BUFx2 had been sized for its three leaf loads, and the SRAM's pin and its wire hung on
that net made the whole branch 270 ps late. Repair then spent hold buffers behind it (eight
in a row on one path). The SRAM taps ranged from 355 to 773 ps, some later than the
registers they should lead.

B2: SRAMs through their own buffer
----------------------------------

Each SRAM got a BUFx12f beside its clock pin, fed from a tree net of the root's polarity. The
tap is chosen by its driver's arrival against an aim of the register median less 50 ps and
less the buffer's delay, and by distance (0.3 ps per um); each SRAM then moves up to twice to
the tap that corrects its measured arrival.

- SRAM clock pins at SS: 567 to 612 ps, against an aim of 595 ps (register median 645 ps).
- After the tree's repair: WNS +30.1 ps, hold +6.9 ps.

B3 and B4: clock pin beside the inner corner
--------------------------------------------

B3 put ``clk_core`` on the notch's south edge, 3 um from the inner corner. The router left
five spacing and short faults at the pin, because it takes the notch as an obstruction. B4
put the pin on the south edge right below the inner corner, on an M5 track (a first try off
the track left one RightWayOnGridOnly fault).

.. list-table::
   :header-rows: 1

   * - run
     - tree latency (ps)
     - routed WNS (ps)
     - hold (ps)
     - router violations
   * - B1
     - 463 to 825
     - -14.4
     - +1.3
     - 0
   * - B2
     - 312 to 670
     - n/a
     - n/a
     - n/a
   * - B3
     - 312 to 670
     - +59.2
     - +7.6
     - 5
   * - B4
     - 349 to 708
     - +39.8
     - +3.7
     - 0

B4 is the current layout (commit 2e11cce, rebuilt from a clean top folder with the same
figures). On it:

- Placement (ideal clocks, no timing repair): WNS -38.3 ps, the FP32 adder of bank 0.
- Sign-off, ``--only slack,electrical,clocks,constrained,exceptions,sdc``: all passed; setup
  +50.1 ps and hold +3.0 ps over both modes and corners, 68,024 endpoints timed.
- Flat timing (make flat-timing-final): func SS setup +29.7 ps, hold +2.1 ps; func FF setup
  +270.9 ps, hold +1.2 ps. The stall and p/ds paths of every tile have 199 ps or more at SS.
- Register skew across both levels (make clock-skew): 83.3 ps at SS, 44.7 ps at FF. The
  SRAM pins lead the register mean by 39 ps at SS.
- Scan shift (make scan-shift-top): all 37 chains shift with the length and polarity of the
  stitching log.

Not yet run on B4 at that point: DRC, LVS, power, IR drop and the function checks.
