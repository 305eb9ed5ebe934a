Own checks of revision 1.2
==========================

Port reference of the flat sessions
-----------------------------------

The constraints count every port delay from the mean clock arrival of the registers
(``at_mean_arrival``). In the flat sessions both levels' registers are loaded, so the mean
took in the tiles' registers as well, while sign-off times the top with the tile as a macro.
Sign-off's own timing listing (``signoff run signoff/sanya_atb_eco1.toml --only slack``, 18
min at two threads) shows its mean: all 13,739 ``clk_core`` registers of the top, clock gates
and macros left out, each arrival taken midway between early and late. At FF that is 352.2
ps, nearest to ``u_retire/g_pair[1].late_beat[95]``, at SS 627.4 ps.

scripts/flat_design.tcl now replaces the two functions of sign-off's helper, once the
constraints have sourced it, by the same mean over the top's own registers and the register
nearest it, and each session logs its reference. The flat sessions give 352.3 and 627.4 ps,
and pick the same register.

The old reference was 13 to 17 ps early at FF and 23 to 25 ps at SS on sign-off's
extraction, not 41 ps as the 1.1 record gave from the flow's extraction. The flat run on the
ECO'd top with T4, on sign-off's parasitics, in the functional mode (ps):

=====================================  ========  ==============  =======
port group and check                   sign-off  flat, old       flat,
                                                 reference       now
=====================================  ========  ==============  =======
``s_kv_`` input setup at SS            55.9      79.3            56.2
``s_qd_`` input setup at SS            25.8      48.9            25.8
``m_ret_tready`` input setup at SS     12.4      35.7            12.6
``s_kv_`` input hold at FF             40.6      26.0            38.9
``s_qd_`` input hold at FF             14.7      0.2             13.2
``m_ret_tready`` input hold at FF      38.8      21.8            34.8
``csr_`` input setup at SS, hold FF    2401.1,   2400.5, 66.4    2400.5,
                                       77.7                      66.4
``m_ret_`` output setup at SS, hold    188.4,    101.4, 49.9     109.3,
at FF                                  67.9                      22.6
``s_kv_tready`` output setup at SS,    193.9,    84.2, 109.1     126.5,
hold at FF                             137.9                     103.0
whole design, setup SS and hold FF     +12.4,    ..              +12.6,
                                       +5.0                      +4.9
=====================================  ========  ==============  =======

Input ports on ``clk_core`` now agree within 0.4 ps at SS and 1.5 to 4.0 ps at FF, where
sign-off credits the clock path shared by the reference and the capturing register and the
layout tool gives no such credit. On ``clk_csr``, whose tree is mostly shared, that credit is
11 ps. Output ports read 45 ps low at FF and 67 to 79 ps low at SS in the flat sessions: the
layout tool checks an output's setup against the reference pin's early arrival and its hold
against the late one, with reconvergence credit, and sign-off's timer does the opposite. The
same was seen on the tile alone in both timers (``flush_data[4]`` setup 274.8 against 294.2
ps, ``part_data[11]`` hold 41.3 against 57.7 ps). The flat check is therefore pessimistic on
outputs, and no reference can mend that. A flat run in plain OpenSTA, which reads the
reference pin as sign-off does, stopped on signal 11 after about 15 minutes in its port
search, so the flat check stays in the layout tool. Shift-mode scan inputs can't be compared,
since the tile's views carry no scan arcs.

Clock-tree paths of the views
-----------------------------

scripts/views_clock_compare.py (``make views-clock-compare``) reads each port's clock-tree
path tables from two sets of the top's timing views and fails when a path moved by more than
10 ps at any corner, or when a port, table or corner is missing or an entry can't be read.
The 1.1 views were made again from the ECO'd top with sign-off's parasitics
(build/views_r11, 1 min 18 s): 542.53 to 642.41 ps at SS, 394.81 to 464.03 ps at TT and
308.74 to 365.11 ps at FF, as runs/views.rst gives. Its self-test passes the views against
themselves, fails a copy whose ``clk_core`` paths are 11 ps later ("moved +11.00 ps") and a
copy without its TT view, and passes a copy 10 ps later.

Port reference
--------------

The port budgets count from the mean clock arrival of the top's registers (the constraints'
reference register is the one nearest it), and the chip's tree was balanced to that time on the
1.1 views. The views' clock-tree paths above are the earliest and latest register of both
levels, tiles included, and say nothing of it. scripts/port_reference.tcl times a routed top one corner a session, on
the parasitics of its hand-off views, with the functional constraints and their driver on the
clock ports, and writes each clock's mean, earliest and latest register (rising-edge
registers of the top, without clock gates, tiles and SRAMs, each midway between early and
late, as the constraints' reference takes them). scripts/port_reference_compare.py (``make
port-reference-r12``) fails a clock whose mean moved by more than 10 ps against the ECO'd
top's at SS, TT or FF, and a missing file, corner or clock or a line that does not parse.

On the ECO'd top with the views of build/views_r11 it gives ``clk_core`` 627.38 ps at SS,
452.77 at TT and 352.26 at FF, and ``clk_csr`` 155.68, 113.76 and 89.77 ps, within 0.05 ps of
the mean that the constraints' own script computes in the same session, and 627.3 ps at SS
as doc/integration.rst gives from B9's sign-off. ``make port-reference-selftest`` writes a
reference, passes it against itself, and fails a copy whose ``clk_core`` mean is 11 ps later
at SS ("mean moved +11.00 ps"), a copy without its TT file and a copy with a value that does
not parse; it runs in the landing checks.

Port registers
--------------

The mean is where the budgets count from, but the chip times each port through the register
that the port reaches, and the views' timing arcs at a port carry that register's insertion
delay. Review finding P2 asks for the port registers' insertion delay within 10 ps of 1.1's,
so scripts/port_registers.tcl takes, in the same sessions as the port reference, every
register that an input port reaches in one stage or that launches to an output port, as the
functional constraints time them (``find_timing_paths`` from every input but the clocks, and
to every output), and writes each one's clock arrival midway between early and late. A port
path that ends on a clock gate's enable counts the gate's clock pin; one that ends on another
gate (a clock-gating check) is counted by kind and not written: 7 at the ECO'd top and 6 at
B10, on OA222, AND2 and AO21 gates. The ECO'd top has 1,060 port registers, 986 on ``clk_core`` (852 input, 130
output, 4 both) and 74 on ``clk_csr``. scripts/port_registers_compare.py (``make
port-registers-r12``) fails a register whose arrival moved by more than 10 ps at any corner,
a 1.1 port register that is none in the new top and the reverse, a register on another
clock, and a missing file or corner or a line that does not parse. ``make
port-registers-selftest`` passes a written reference against itself and fails a copy with
one register 11 ps later at SS, one without a register at TT, one without its FF file and
one with a value that does not parse; it runs in the landing checks.

Two generated tables feed B10's ECO stage from the same sessions. ``make port-registers-table``
writes flow/top/port_registers_r11.tsv, the 1.1 side of the check (the ECO'd top on its
hand-off parasitics, 1,060 registers at SS, TT and FF). ``make port-registers-correction``
times the port registers of B10 as it stands in the build folder on the flow's parasitics
(6_final.spef) and on the views' (its sign-off run's), and scripts/port_registers_correction.py
writes flow/top/port_registers_correction.tsv, sign-off's arrival less the flow's for each
register and corner; it fails and writes nothing where a register lies on one side only, a file
is missing or a line does not parse. The committed correction was read on B10 of commit
537f68d: +0.43 to +13.71 ps at SS (median +1.57), +1.69 to +11.63 at TT, +2.34 to +10.70 at FF.
These are generators, not checks, and have no self-test.

Chain inversion
---------------

scripts/scan_parity.py (``make scan-parity``) traces every chain of a level and of its
reference through their netlists, with the tile's under the top, counts the inverting links
(every scan flop, since it gives only QN) and fails a chain whose inversion differs from the
reference's unless a declared file states the change. 1.1's chains against B9's pass (chains
32 and 35 moved by even counts). The self-test passes the tile against itself, fails a copy
with one flop bypassed on that chain alone, passes it once the chain is declared, and fails a
missing netlist.

Chains of a stitched layout
---------------------------

scripts/check_chains.tcl (``make check-chains-tile-r12``, in the landing checks) reads a
stitched DEF and fails unless every chain runs from its scan input to its scan output within
its clock, every scan flop is on exactly one chain, each clock leaf's flops lie in one run,
and a clock's chains are balanced. It passes T5's stitched layout in 3 s. Its self-test fails
a copy with two flops of one chain swapped across leaves, on the leaf item alone, and a
missing DEF. The placed-layout check names the chains of a layout stitched after the tree as
not checked there.

Hold-buffer bound and power groups
----------------------------------

``make hold-buffers`` takes an optional bound (``HOLD_LIMIT``), 1,000 for T5 and 4,000 for
B10. Its self-test adds two cases to the five of 1.1: a bound that is not a count, and B9 with
a bound one below its count ("13134 hold buffers in sanya_atb, above the limit of 13133").
On the 1.1 layouts T4 fails a bound of 1,000 (3,068) and the ECO'd top one of 4,000 (13,139).
``make checks-selftest-power`` passes T4's listing and fails a missing listing, a row cut
short, a renamed column and a netlist instance cut open, each with its own line.
