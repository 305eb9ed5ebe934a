Top B12
=======

B12 is the top laid out anew from the sources after the mend of a request that stands at the
assertion of a register-port reset (commit 4404015), with the SRAM taps' drivers strengthened
in the clock-tree stage (commit 788c220). The tile's sources are unchanged, and the tile is T4
as the committed flow builds it. B12 was built at commit 788c220 with ``make THREADS=8 top``
(about 5 minutes), then signed off with the commands of ``make signoff-tile`` and ``make
signoff-top`` run directly: the tile with ``-j 7``, and the top with ``-j 14 --record`` after the
tile's run had ended. The flow's final report read +21.06 ps of setup and +6.49 ps of hold.

The register-port checker
-------------------------

The specification's register-port checker (tb/atb_csr_check.sv) now lets a request that was 1
while ``rst_csr_n`` was low, or at the first ``clk_csr`` edge after a pulse of it, fall without
``csr_ack`` until it has been 0 once. The bench had disarmed the checker for the one
``clk_csr`` edge at which such a request is withdrawn, which also switched off the checks of the
block's side at that edge, and signoff/pending listed the row ``csr_check_withdrawal``. With the
new checker the pause and the row are gone (commit aed5ebf). On the sources of 4fd4b4a the bench
run ``reset_csr`` gave BENCH PASS with the checker armed throughout, and sign-off's bench
passed 16 of 16 items on a clean checkout of aed5ebf.

The fault, before and after
---------------------------

A START raised just after a ``clk_csr`` edge, with ``rst_csr_n`` low from 1.0 to 3.0 ns after
that edge, was first sampled at an edge at which the port side's reset was already 0, so it was
never recorded as taken. Once the port left reset it was taken, performed, and answered at edge
9. A requester that had withdrawn it took that answer for its next request.

"Before" is the RTL of commit aed5ebf with the tests of 4404015, run in the simulator (bench
runs ``reset_csr`` and ``reset_csr_held``). "After" is B12's sign-off bench and the same runs
on the sources of 4404015.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - test (task ``test_reset_csr_raised`` and the cases after it)
     - before
     - after
   * - START up as a 2.0 ns port reset asserts, held (case A)
     - ``csr_ack 1 at clk_csr edge 9 after the port reset, expected no acknowledge``; STATUS
       reads 0x00000001 and CYCLES 79, the START was performed
     - no ``csr_ack`` in 24 edges, withdrawn, no pass
   * - the same, withdrawn for a write of SEQ_LEN (case B)
     - ``csr_ack rose at clk_csr edge 9 after the port reset with the write of SEQ_LEN raised
       after edge 8, expected no earlier than edge 13``; ``register 0x0c reads 0x00000010,
       expected 0x00000020``
     - the write answered at edge 13 and performed, no pass
   * - cases A and B with a 12.0 ns pulse over two edges
     - the same lines, ``csr_ack`` at edge 9 after the release
     - pass
   * - START raised 0.5 ns after a 2.0 ns pulse, before the next edge
     - ``csr_ack 1 at clk_csr edge 9 after the port reset, expected no acknowledge``
     - held off and withdrawn
   * - a write of SEQ_LEN and a START raised inside a 12.0 ns pulse
     - pass (acknowledge at edge 9)
     - pass (acknowledge at edge 9, the pass completes)

Each case A and B runs once after an even and once after an odd number of accesses. Two
checks of ``test_reset_csr_held`` raised their request 3.0 and 4.2 ns after a ``clk_csr`` edge,
after a 1.3 ns pulse between two edges, and failed on the mended RTL (``write of WINDOW raised
as a 1.3 ns port reset ends: not acknowledged``, ``START raised as a 1.3 ns port reset ends:
not acknowledged``): the request stood at the first edge that sees the pulse, which the mended
port holds off. For pulses shorter than one ``clk_csr`` period they now raise the request just
after the first edge after the release, within the port's 40% input budget; the 23.7 ns
variants are unchanged.

The mend adds three registers on ``clk_csr`` (``hs_rst_n_q``, ``hs_rst_n_qq``,
``csr_req_q``). ``hs_rst_n_q`` samples the port side's reset, so it got a crossing entry and a
reset-reach reason; ``make reset-reach`` passed with 107 registers allowed and the crossing
check 15 of 15 items.

Weaknesses of these tests, as found while writing them:

- The write of SEQ_LEN raised inside a long reset passes on the RTL before the mend too; it
  guards the rule, not the fault.
- A write performed twice with the same value cannot be told from one performed once; only
  the single acknowledge is checked there. For START a second performance would show as
  ERROR bit 2 or an open stream.
- The acknowledge window of a request taken as the port leaves reset (edges 8 to 11 after the
  release) and the earliest answer of the write in case B (five edges after it rises) are the
  tests' reading of the interface's latency rules, which give no such figure.

Builds
------

====================  ===================================================================
build                 what it showed
====================  ===================================================================
B12-1 (sources of     sign-off's slack, clocks, electrical, crossings, sdc and constrained
4404015, flow of      checks only: setup +10.1 ps at SS, hold +13.1 ps at FF, crossings 15
B11)                  of 15, but ``port_skew/func/SS/clk_core`` 56.2 ps against 52.08 ps:
                      six Q/dO stream registers (``u_stream_in/qd_pending[1]``, ``qd_row``,
                      ``qd_half``, ``qd_is_do``, ``qd_buf``) at 702.2 ps against a mean of
                      646.1 ps. Their branch hung below ``clkbuf_11_24_0_clk_core``, a
                      BUFx2 sized for one buffer, onto whose net the SRAM step then put
                      both half-0 stager SRAMs' clock buffers: 12 fF and 107 ps of slew at
                      SS. The SRAM clock pins on that net and on another BUFx2 tap
                      (147 ps of slew) landed 47 to 71 ps after their aim.
B12 (788c220)         every driver below x6 of an SRAM tap is swapped for the BUFx6f of its
                      threshold voltage as the tap is chosen (11 swapped), before the SRAM
                      step measures and corrects the taps. Port registers within 29.7 ps of
                      the mean at SS, SRAM clock pins within 24 ps of their aim
====================  ===================================================================

B12-1's final report read +30.05 ps of setup and +13.73 ps of hold; its database was not kept.

Sign-off
--------

Verdicts, with the thread counts pinned (the tile's run about 20 minutes at 7 threads, the top's
about 40 at 14)::

    SIGNOFF PASS atb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sanya_atb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first whole run of the top, started beside the tile's at 8 threads, failed only its levels
check (``atb_tile: no run of its own has judged this GDS``): the tile's run had emptied its
folder when the top's began, so the top also counted the tiles' power from their Liberty
alone (224.58 mW). The top's run was made again after the tile's had ended; its figures are
the ones below and in runs/signoff.csv (``--record``, so its record check is not
applicable). No ``--release`` run was made. Lines from the top's run::

    PASS  crossings    15 of 15 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 18 (all): rtl/atb_resets.sv:75: u_resets.core_rst_n stuck at 1 in 'core_rst_n & hold_sync_n', in the logic of u_resets.core_hs_rst_n
            note: survivor 19 (all): rtl/atb_clock_gate.sv:9: u_psum.g_bank[0].u_bank.g_word[0].g_element[0].u_gate.test_enable inverted at pin SE of u_psum.u_half_a_gate.u_icg
    PASS  drc          3 of 3 items passed
            note: the deck ran on 570 of the die's 2850 windows; --seed draws others
    PASS  levels       1 of 1 items passed

================================  =====================================  =====================================
figure                            B12                                    B11
================================  =====================================  =====================================
setup at SS, func (ps)            +32.33                                 +25.06
hold at FF (ps)                   +10.57                                 +4.84
worst setup path at SS            ``m_ret_tready`` into                  ``u_softmax`` lane 3 into ``u_add_1``
                                  ``u_retire/filled``
port registers from the mean, SS  29.7 ps (limit 52.08)                  16.9 ps
``clk_core`` mean arrival, SS     646.1 ps                               635.5 ps
cells at synthesis                46,298 (13,827 registers)              46,307 (13,824 registers)
cells after layout                83,191                                 77,848
all levels at synthesis           235,578                                235,581
power, sustained workload         310.57 mW                              309.89 mW
IR drop VDD / VSS                 1.65% / 1.63%                          1.55% / 1.53%
coverage, lines / branches        99.41% / 99.29%                        99.41% / 99.29%
mutants, all / control            28 of 30 / 20 of 20                    28 of 30 / 20 of 20
bench runs together               28.4 s                                 36.5 s
compare points on random cycles   125 of 47,862                          126 of 47,853
================================  =====================================  =====================================

The tile's run gave T4's figures again: setup +43.96 ps, hold +9.62 ps, 10.75 mW, coverage
99.27% and 99.13%, mutants 28 of 30 and 20 of 20, 160 of 19,835 compare points on random
cycles.

Own checks
----------

All on B12 at 788c220, in the same build folder as its sign-off.

==========================================  ==============================================================
check                                       result on B12
==========================================  ==============================================================
``make flat-timing-final``                  PASS; func SS setup +21.1 ps, hold +21.0 ps; FF setup
                                            +242.1 ps, hold +9.4 ps; 16 one-cycle groups met; shift
                                            SS +3,139.1 / +21.0 ps, FF +4,087.5 / +9.4 ps
``make clock-skew``                         PASS; 88.7 ps at SS, 43.7 ps at FF over 66,468 sinks
``make scan-shift-top scan-shift-tile``     PASS; 37 chains at the top, 4 in the tile; top chains 32
                                            to 36 of 3,434, 3,434, 3,434, 3,433 and 82 flops
``make reset-4state``                       PASS
``make stall-checks``                       PASS; 12 runs with the stall, broadcast and retire-wait
                                            checks bound in
``make check-final-top``                    PASS; 54.4% of the L, channels 9.87 to 9.92 um, 13,817
                                            scan flops on 5 chains, 10 plain sequential cells, SLVT
                                            8.22% of the top's cells
``make check-final-tile``                   PASS; 64.6%, SLVT 7.17%
``make ir-drop``                            PASS; top 1.93% VDD, 1.90% VSS (limit 2%); tile 0.37% and
                                            0.39% fed from the top's straps (limit 1%)
``make hold-buffers``                       PASS; 18,053 hold buffers of 83,191 standard cells, each
                                            followed to its end pins
``make registers-proof``                    PASS; RETIRE_WAITS rule proved by induction
``make reset-reach``                        PASS; 107 registers allowed with a reason
``make views``                              PASS; 43 of 43 readings, slacks within 1.41 ps of sign-off's;
                                            MANIFEST names 788c220, tree not clean (the reference
                                            change of f98eb95, records and documents)
==========================================  ==============================================================

Against B11 the top has 5,343 more standard cells (83,191 against 77,848), of them 4,228 more
hold buffers (18,053 against 13,825), and the top's own IR check reads 1.93% against 1.83%, 0.07
points under its 2% share. By cause, 10,846 buffers sit on 5,306 of the 7,808 scan links that
join flops on different clock leaves, 1,551 at or one gate ahead of an SRAM input and 3,790 on
flop D pins behind registers or logic (B11's breakdown was not kept; the ECO'd top of 1.1 had
5,095 buffered links across leaves and 1,175 buffers at SRAM inputs, runs/r12-baseline.rst).
The hold repair of the clock-tree stage added 8,388 of them, that of the routing stage 8,190
and the ECO stage 1,475. The cause of the rise over B11 was not traced further. No target
bounds them at this top; revision 1.2 answers them with chains stitched by clock leaf.

The first ``make views`` on B12 read 42 of 43: at func SS the views' setup and hold lay 2.07
and 2.60 ps from sign-off's (+34.40 against +32.33 ps, +19.37 against +16.77 ps). The written
SDC named the register whose midway clock arrival lay nearest the mean at all three corners
(``u_psum/g_bank[3].u_bank/u_add/sum[1]``, 601.2 to 691.6 ps at SS), while sign-off took
``u_psum/seed_b_middle[219]`` (598.6 to 693.7 ps), and a port's setup counts from the late
arrival and its hold from the early one. The SDC now names the register whose early and late
arrivals lie nearest those of each corner's register nearest the mean (commit f98eb95,
``u_softmax/difference[6]``, within 1.4 ps), and the views read 43 of 43. The views' clock-tree
paths of ``clk_core`` run from 570.4 to 666.2 ps at SS, 418.2 to 477.6 ps at TT and 324.9 to
375.0 ps at FF for a rising edge of 0 ps at the pin (1.1: 542.5 to 642.4, 394.8 to 464.0 and
308.7 to 365.1 ps), those of ``clk_csr`` from 152.8 to 153.5, 113.3 to 113.9 and 90.0 to
90.7 ps.

The clk_csr chain (36) now holds 82 flops with the three new registers and no longer inverts
(B11 79, inverting); doc/integration.rst gives every chain's length and polarity.
