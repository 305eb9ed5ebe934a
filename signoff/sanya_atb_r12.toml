include = ["signoff/sanya_atb.limits.toml", "signoff/sanya_atb.bumps.toml"]
design = "build/r12/design.json"

[files]
synth = "build/top_r12/1_synth.v"
def = "build/top_r12/6_final.def"
gds = "build/top_r12/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sanya_atb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sanya_atb_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# HARDENED TILE
[[macro]]
name = "atb_tile"
lef = "build/tile_r12/atb_tile.lef"
gds = "build/tile_r12/6_final.gds"
lib = { slow = "build/tile_r12/atb_tile_ss.lib", typical = "build/tile_r12/atb_tile_tt.lib", fast = "build/tile_r12/atb_tile_ff.lib" }
report = "build/signoff/atb_tile_r12/report.json"

# SCAN PORTS OUTSIDE SHIFT, AND SHIFT BUDGETS
# The locked limits budget the scan ports in shift and the other ports in func; these give the
# remaining combinations the same 40% as the scan ports.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the clock tree; the functional mode holds scan_en and scan_mode at 0"

# WORD ADDRESSES
[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "registers are 32-bit words at byte addresses, so the two low address bits are ignored, as the register map specifies"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_toggle", "u_regs.ack_toggle"]
reason = "the register handshake's request and answer toggles, each through a two-stage synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_we", "u_reg_port.held_word", "u_reg_port.held_wdata"]
reason = "held from the request toggle to the answer; the core uses them only after its synchronized copy of the request toggle has changed"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "held by the core from its answer toggle on; the port captures it only once the synchronized answer toggle matches the request"

# The core synchronizer asserts without a clock edge and forces the streams' ready low at
# once, so an SRAM access in the cycle of the assertion can be cut short. No SRAM word
# outlives a core reset: the slot flags, the stager's halves and the partial-sum slots are
# cleared, and every word is written again before it is read.
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_band.*.u_ram.*", "u_stager.*.u_ram.*"]
modes = ["func"]
reason = "an SRAM access cut short by the reset's assertion writes a word that is dead after the reset, since every slot is cleared and written again before it is read; bench run reset_writes asserts the core reset in a cycle with a band store and a stager write issued, under a set stall with the retire output blocked (checked at the assertion by make stall-checks), and then runs case arith_dot from START against the model"

# The core reset forces the clock-gate enables on, so that the synchronous reset reaches the
# gated registers. In the cycle of the assertion a gate may pass or drop one edge; the
# registers behind it are reset on the following edges while the reset is held.
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["*.u_icg.ENA"]
modes = ["func"]
reason = "the reset forces the clock-gate enables on; an edge passed or dropped in the cycle of its assertion only touches registers that the held reset clears on the next edges; bench run reset_writes asserts the core reset with all three stall copies set and the top's enable closed (checked at the assertion by make stall-checks), and the following arith_dot pass matches the model"

# The reset synchronizers: each port reset reaches only the clear pins of two-stage chains,
# and the port side's synchronized reset is brought into the core through a chain of its own.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_csr_n", "u_resets.u_csr_hs.stage2"]
to = ["u_resets.u_core.stage1", "u_resets.u_core.stage2", "u_resets.u_csr_hs.stage1", "u_resets.u_csr_hs.stage2",
      "u_resets.u_core_hs.stage1", "u_resets.u_core_hs.stage2", "u_retire.u_reset_sync.stage1", "u_retire.u_reset_sync.stage2"]
modes = ["func"]
reason = "both resets assert the chains' clear at once and release through two stages in each domain; the port side's released reset enters the core through a chain of its own"

# Beyond the chains, every register takes its reset synchronously. The chains assert without
# a clock edge, so the assertion reaches those registers within the cycle; they are cleared on
# the next edge and stay cleared while the reset is held, and the release comes from the
# chain's second stage on the register's own clock.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_csr_n"]
modes = ["func"]
reason = "registers behind a reset synchronizer take its output as a synchronous reset: the assertion arrives within the cycle and is held for many cycles, and the release is timed on the register's own clock"

# POWER
# The SRAMs' Liberty carries only a small part of their power. The requirements' estimates for
# IR analysis are added to each instance. The tiles count the power of the tile's own sign-off
# run. The top is fed at its bumps, listed in the included file.
[power]
macro_mw.fakeram7_256x256 = 12
macro_mw.fakeram7_64x256 = 4

# REVISION 1.2
# B10 replaces the handed-off top in the chip's floorplan, so its ports, pins and outline are
# that top's, which make builds as a reference in a folder of its own.
[frozen]
start = "build/top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top is laid out anew for hold and power, and the chip places it by the 1.1 abstract"

# Power at the workload with the SRAMs' estimates, 310.1 mW in 1.1.
[[goal]]
figure = "power_mw"
max = 300
