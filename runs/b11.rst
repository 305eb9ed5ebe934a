Top B11
=======

B11 is the top laid out anew from the sources after the register-port repair: release 1.1's
function (RETIRE_WAITS included) with STATUS, the port's handshake and its resets mended
(doc/design_review.rst, rows R6-1 to R6-3). The tile's sources are unchanged, and the tile is
T4 as the committed flow builds it. B11 was built at commit 1d386b3 with ``make THREADS=8 tile
top`` (the tile in about 2 minutes, the top in about 5 on this machine), then signed off with
``make THREADS=8 signoff-tile`` and ``make THREADS=8 TILE_SIGNED=1 SIGNOFF_FLAGS=--record
signoff-top``. The flow's final report read +14.19 ps of setup and +5.76 ps of hold, as the
build of the same commit in an earlier session did.

The faults, before and after
----------------------------

"Before" is the RTL of commit 8a58bfb (the sources just ahead of the repair) with the tests,
checkers and sign-off configuration of the repair, in a scratch copy, run with ``signoff run
signoff/sanya_atb.toml --only design,bench`` over the bench runs named. "After" is B11's
whole sign-off and own checks.

.. list-table::
   :header-rows: 1
   :widths: 8 22 40 30

   * - fault
     - test
     - before
     - after
   * - R6-1
     - test ``status_end`` (in bench run ``registers``)
     - ``BENCH FAIL status_end, last beat let go 42 cycles after a read: STATUS 0x00000000
       after START, expected BUSY or DONE``
     - passes (B11 sign-off, bench)
   * - R6-2
     - test ``reset_csr_held`` (in bench run ``reset_csr``)
     - ``BENCH FAIL START held through a 23.7 ns port reset: csr_ack 1 at clk_csr edge 6
       after the port reset, expected no acknowledge``; bench run ``reset_csr`` as a whole
       stops earlier, at ``read of ID held through a short port reset: csr_ack 1 at clk_csr
       edge 6 after the port reset, expected no acknowledge``
     - passes (B11 sign-off, bench)
   * - R6-3
     - ``make reset-reach``
     - ``FAIL reset_reach: u_regs.seq_len reached by rst_csr_n at its enable through
       u_regs.write, not cleared by it`` and the same for ``u_regs.cycles`` through
       ``u_regs.start_request`` (``make checks-selftest-reset-reach``, in CI)
     - passes: every register that ``rst_core_n`` or ``rst_csr_n`` reaches without a clock
       edge is cleared by it or allowed with a reason (105 allowed)
   * - R6-3
     - sign-off crossings with the entries narrowed to the registers each reset clears
     - not run on the sources before the repair
     - passes (B11 sign-off, crossings)

Zero-delay simulation does not show R6-3, so the bench has no test of it; the own check and
the crossing entries stand in.

Builds
------

====================  ===================================================================
build                 what it showed
====================  ===================================================================
first rebuild         266 of the 550 pins placed elsewhere than in the top of release 1.1;
(sources of 3894717)  sign-off read one scan link between two retire-output gate branches
                      at -1.6 ps of hold at FF, and 398 ps of slew at SS (limit 320) behind
                      an INVx1 on 108 um of routed wire, where the flow read 70 ps
rebuild at 8f4dfca    die and pins from flow/top/abstract_r11.def (0 of 550 pins differ
                      from 1.1's LEF); hold repaired again on the extracted wires with 4 ps
                      over the constraints; x1 drivers of more than 100 um of wire swapped
                      for their x3 or x2 twin. The skew check read 106.4 ps at SS: the
                      partial-sum buffer's seed gate put its registers at 582.6 ps, 41 ps
                      before the top's mean, against a latest register at 689.0 ps
B11 (1d386b3)         the ECO stage's early-clock step puts one buffer ahead of
                      ``u_psum/u_seed_b_gate`` and one ahead of tile 0's clock pin: skew
                      94.5 ps at SS and 72.4 ps at FF
====================  ===================================================================

The first two rows' figures are those in the commit messages of 8f4dfca and 1d386b3; those
builds' other figures were not kept.

Sign-off
--------

Verdicts, with the thread count pinned at 8 (the tile's run about 20 minutes, the top's
about 75, its DRC the longest check)::

    SIGNOFF PASS atb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sanya_atb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's run wrote its figures to runs/signoff.csv (``--record``), so its record check is not
applicable; the tile's record check compared against T4's rows and passed. No ``--release``
run was made. Lines from the top's run::

    PASS  crossings    14 of 14 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 18 (all): rtl/atb_resets.sv:75: u_resets.core_rst_n stuck at 1 in 'core_rst_n & hold_sync_n', in the logic of u_resets.core_hs_rst_n
    PASS  drc          3 of 3 items passed
            note: the deck ran on 570 of the die's 2850 windows; --seed draws others

================================  =====================================  ===========================================
figure                            B11                                    ECO'd top (release 1.1)
================================  =====================================  ===========================================
setup at SS, func (ps)            +25.06                                 +12.4
hold at FF (ps)                   +4.84                                  +5.0
worst setup path at SS            ``u_softmax`` lane 3 into ``u_add_1``  ``m_ret_tready`` into ``u_retire/count[0]``
port registers from the mean, SS  16.9 ps (limit 52.1)                   31.8 ps
``clk_core`` mean arrival, SS     635.5 ps                               627.3 ps (B9)
cells at synthesis                46,307                                 46,465
cells after layout                77,848                                 77,753
all levels at synthesis           235,581                                235,744
power, sustained workload         309.89 mW                              310.12 mW
IR drop VDD / VSS                 1.55% / 1.53%                          1.63% / 1.53%
coverage, lines / branches        99.41% / 99.29%                        99.41% / 99.28%
mutants, all / control            28 of 30 / 20 of 20                    29 of 30 / 20 of 20
bench runs together               36.5 s                                 42 s
compare points on random cycles   126 of 47,853                          129 of 47,730 (1.0)
================================  =====================================  ===========================================

Own checks
----------

All on B11 at 1d386b3, in the same build folder as its sign-off.

==========================================  ==============================================================
check                                       result on B11
==========================================  ==============================================================
``make flat-timing-final``                  PASS; func SS setup +14.2 ps, hold +21.8 ps; FF setup
                                            +247.4 ps, hold +5.8 ps; 16 one-cycle groups met; shift
                                            SS +3,138.7 / +21.8 ps, FF +4,080.5 / +5.8 ps
``make clock-skew``                         PASS; 94.5 ps at SS, 72.4 ps at FF over 66,468 sinks
``make scan-shift-top scan-shift-tile``     PASS; 37 chains at the top, 4 in the tile; top chains 32
                                            to 36 of 3,434, 3,434, 3,434, 3,433 and 79 flops
``make reset-4state``                       PASS; 200 cycles after reset, every control output known
``make stall-checks``                       PASS; 12 runs with the stall, broadcast and retire-wait
                                            checks bound in
``make check-final-top``                    PASS; 54.2% of the L, channels 9.87 to 9.92 um, 13,814
                                            scan flops on 5 chains, 10 plain sequential cells, SLVT
                                            7.41% of 77,848 cells
``make check-final-tile``                   PASS; 64.6%, SLVT 7.17%
``make ir-drop``                            PASS; top 1.83% VDD, 1.62% VSS (limit 2%); tile 0.37% and
                                            0.39% fed from the top's straps (limit 1%)
``make hold-buffers``                       PASS; 13,825 hold buffers, each followed to its end pins
``make registers-proof``                    PASS; RETIRE_WAITS rule proved by induction
``make reset-reach``                        PASS (CI on 1d386b3, with its self-test)
``make registers-faults``                   PASS (CI on 1d386b3)
``make views``                              PASS; 43 of 43 readings, slacks within 1.58 ps of sign-off's;
                                            MANIFEST names 6b92ec1, tree not clean (records and documents)
==========================================  ==============================================================

Hold buffers rose from the ECO'd top's 13,139 to 13,825, and the SLVT share from 6.87% to
7.41%: the top was laid out anew and hold was repaired a second time on the extracted wires
with 4 ps over the constraints. The top's scan chains 32 to 34 came out with even flop counts, and
since every scan flop inverts and their links hold 12, 12 and 8 inverters, they no longer
invert (doc/integration.rst gives each chain's
polarity).
