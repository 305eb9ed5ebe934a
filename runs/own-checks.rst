Own checks on the routed levels, and their failing inputs
=========================================================

Each check of the project's own was run once on inputs made to fail it, by the self-test
targets ``checks-selftest-timing``, ``checks-selftest-scan`` and ``checks-selftest-layout``,
on the routed tile T4 and the routed top B4. A self-test passes only if every case fails with
its own FAIL line. The lines below are from those runs.

Flat timing and clock skew
--------------------------

::

    flat_missing_spef
      FAIL flat_timing_final func SS: missing file build/checks/selftest_timing/absent.spef (TOP_SPEF)
    flat_spef_path
      FAIL flat_timing_final func SS: SPEF path u_tile9 matches no instance of atb_tile
    flat_renamed_register
      FAIL flat_timing_final func SS: stall: no start register u_stall/stall_half_a_q* drives u_tile0
    flat_slack_target
      FAIL flat_timing_final func SS: setup WNS 29.7 ps is below 2000 ps
    skew_missing_netlist
      FAIL clock_skew SS: missing file build/checks/selftest_timing/absent.v (TILE_NETLIST)
    skew_target
      FAIL clock_skew SS: register spread 83.3 ps is above 1 ps
    PASS checks_selftest_timing: every case failed as expected

Scan shift
----------

One flop of the tile's chain 1 is bypassed in a copy of the netlist::

    chain 1  clk_core  1648 flops (netlist 1647)  non-inverting  257 bits checked  FAIL: netlist has 1647 flops, stitching log 1648, output known too early, out 1647 shifts after scan_in[1], inverted
    design: FAIL: 1 scan flops outside every chain
    FAIL scan_shift broken_link: FAIL, 2 faults in 4 chains
    FAIL scan_shift missing: no netlist build/checks/scan_shift/selftest/missing.v
    FAIL scan_shift no_compile: simulator exit 1 after 0 s (log build/checks/scan_shift/selftest/no_compile/sim.log)
    FAIL scan_shift stopped: no closing line, 0 of 4 chain lines (log build/checks/scan_shift/selftest/stopped/sim.log)
    PASS checks-selftest-scan

Layout, SLVT share and IR drop
------------------------------

The faults are a tile die 1.3 times wider, the notch filled, tile 1 moved by 2.1 um, every
third RVT cell of the tile swapped to SLVT, half the tile's M5 straps and half the top's M9
straps removed, and a missing SPEF. The IR cases run at the default activity and are held to
the clean level's own worst drop plus 0.01%, so that they show the drop rising with the
fault::

    tile_utilization: FAIL utilization: 49.6% of a 9530 um2 core (4 corners), target 58% at sizing, up to 66% after repair
    top_utilization: FAIL utilization: 40.5% of a 275252 um2 core (4 corners), target 52% at sizing, up to 60% after repair
    top_channel: FAIL tile_channels: 9.87 to 12.02 um over 8 neighbour pairs, within 0 to 10 um {u_tile0-u_tile1 12.02}
    tile_slvt: FAIL slvt_share: 33.46% SLVT in atb_tile, limit 28%
    tile_ir_drop: FAIL ir_drop_VDD: 16.21 mV, 2.32% of 0.70 V, limit 1.59% (u_tile0, 60 feeds, worst u_dot/u_exact/_4635_ at (89.9640, 54.2700))
    top_ir_drop: FAIL ir_drop_VDD: 51.77 mV, 7.40% of 0.70 V, limit 6.49% (sanya_atb, 127 feeds, worst u_tile1 at (313.2060, 227.1300))
    ir_missing_spef: FAIL ir_drop: missing file build/checks/layout/selftest/absent.spef
    PASS checks_selftest_layout: every check failed on its fault

Not covered by a failing input: an unparsed line of the timer's reports in the flat timing
check, a chain shifted along its channel in the channel check (only widths are measured),
and a missing or malformed instance power table in the IR check.

Findings on the real design
---------------------------

- Flat timing, skew, scan shift, utilization, channels and SLVT share pass on B4 with T4
  (README).
- The IR check at the timer's default activity (45.6 mW a tile) read 1.57% in the tile and
  5.8 to 6.5% at the top, with the drop below the M8 and M9 mesh: feeding every M9 node gave
  the same figure. At the workload's power from the tile's sign-off run (10.76 mW) the tile
  drops 0.37% on VDD and 0.39% on VSS, within its 1% share.

Older checks
------------

The four-state reset simulation, the equivalence of the placed tile and the flat timing of
the placed levels are run on bad inputs by ``checks-selftest-older``, which makes them in
``build/checks/selftest_older`` from the RTL and the placed tile and top as they stand. The
faults are:

- For the reset simulation, a copy of the RTL in which the register port's ``csr_ack`` has
  lost its reset assignment, and the same copy without ``atb_reg_port.sv``.
- For equivalence, the placed tile with the first AND2 of lane 0's adder in the update unit
  replaced by an OR2 of the same drive, the clean placed tile with a proof budget of one
  second, and a missing netlist.
- For flat timing, the core period halved in a copy of the functional constraints, the
  tile's ``stall`` port renamed in its netlist and SPEF, and a missing top SPEF.

Each case must exit non-zero with the line given below, and the same inputs without their
fault pass all three checks. The self-test took 20 seconds with 4 threads. The lines in
which the simulator and the timer name a missing file are left out here::

    reset_no_reset
      FAIL reset_4state: exit 1 (log build/checks/selftest_older/reset_no_reset/sim.log)
      reset_4state: cycle 1 after release: s_kv_tready 0 s_qd_tready 0 m_ret_tvalid 0 m_ret_tlast 0 csr_ack x scan_out 0000000000000000000000000000000000000
    reset_missing_file
      FAIL reset_4state: exit 1 (log build/checks/selftest_older/reset_missing_file/sim.log)
    equivalence_or_gate
      FAIL equivalence: atb_tile netlist /var/cache/sanya-atb/build/checks/selftest_older/tile_or_gate.v, exit 1 (log /var/cache/sanya-atb/build/checks/selftest_older/equivalence_or_gate/run.log)
    equivalence_no_answer
      FAIL equivalence: atb_tile netlist /var/cache/sanya-atb/build/tile/4_place.v, exit 2 (log /var/cache/sanya-atb/build/checks/selftest_older/equivalence_no_answer/run.log)
    equivalence_missing_netlist
      FAIL equivalence: no netlist at /var/cache/sanya-atb/build/checks/selftest_older/absent.v
    flat_half_period
      FAIL flat_timing
      stall  WNS setup -472.0 ps, hold 216.0 ps
    flat_renamed_stall
      FAIL flat_timing: no port stall on u_tile0
    flat_missing_spef
    PASS checks_selftest_older: every check failed on its bad input

The OR2 gave a difference on ``flush_data[28]`` (exit 1), and the short budget gave no
answer (exit 2), which fails as it should. With the missing SPEF the timer stops at the
file with exit 1, so the flat timing rule fails, but ``scripts/flat_timing.tcl`` has no FAIL
line of its own for a missing input and the self-test accepts the timer's line that names
the file. A renamed stall register is not a fault for this check, since it finds the start
registers from the tile ports, so the port is renamed instead.

Not covered by a failing input: a fault in the scan logic for the equivalence check (shift
is held off and ``scan_out`` is left out of both sides, so the scan shift check covers it),
and a register whose unknown value reaches no control output within the 200 cycles of the
reset simulation.
