include = ["signoff/sanya_atb.limits.toml", "signoff/sanya_atb.bumps.toml"]
design = "design.json"

[files]
synth = "build/top/1_synth.v"
def = "build/top/6_final.def"
gds = "build/top/6_final.gds"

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
lef = "build/tile/atb_tile.lef"
gds = "build/tile/6_final.gds"
lib = { slow = "build/tile/atb_tile_ss.lib", typical = "build/tile/atb_tile_tt.lib", fast = "build/tile/atb_tile_ff.lib" }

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
reason = "the chains are stitched after placement; the functional mode holds scan_en and scan_mode at 0"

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

# The port side's reset, retimed on clk_csr, enters the core through a synchronizer of its own,
# so that the register block sees it only on a clk_core edge.
[[crossing]]
scheme = "synchroniser"
from = ["u_resets.u_csr_late.stage2"]
to = ["u_resets.u_core_hs.stage1"]
reason = "the port side's reset as a level, through a two-stage synchronizer on clk_core; it is held for at least two clk_csr periods, so its assertion is never missed"

# The reset synchronizers: each port reset reaches only the clear pins of two-stage chains.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_csr_n"]
to = ["u_resets.u_core.stage1", "u_resets.u_core.stage2", "u_resets.u_csr_hs.stage1", "u_resets.u_csr_hs.stage2",
      "u_resets.u_csr_core.stage1", "u_resets.u_csr_core.stage2", "u_retire.u_reset_sync.stage1",
      "u_retire.u_reset_sync.stage2"]
modes = ["func"]
reason = "both resets assert the chains' clear at once and release through two stages in each domain"

# Beyond the chains, registers take a chain's output as a synchronous reset. The chains assert
# without a clock edge, so the assertion reaches a register within the cycle. Each entry below
# lists the registers that one reset reaches; make reset-reach checks the same reach in the RTL,
# and scripts/reset_reach.tsv gives each register's reason where the reset does not clear it.
[[crossing]]
scheme = "other"
from = ["rst_csr_n", "rst_core_n"]
to = ["u_reg_port.accept", "u_reg_port.pending", "u_reg_port.csr_ack", "u_reg_port.csr_rdata"]
modes = ["func"]
reason = "the register port's registers that either reset clears: the port side's reset holds them clear on at least two clk_csr edges, so each is cleared whatever it took at the edge of the assertion; the request toggle, the held fields and the record of a taken request see the reset only on a clk_csr edge, through u_resets.u_csr_late, u_resets.u_csr_core or u_reg_port.hs_rst_n_q"

[[crossing]]
scheme = "other"
from = ["rst_csr_n", "rst_core_n"]
to = ["u_reg_port.hs_rst_n_q"]
modes = ["func"]
reason = "follows the port side's reset one clk_csr edge later, so that the first edge at which the port sees its reset is read from this register alone; the assertion only decides whether it falls at this edge or the next, and only its fall is used, by the record of a taken request one edge later"

[[crossing]]
scheme = "other"
from = ["rst_csr_n", "rst_core_n"]
to = ["u_resets.u_csr_late.stage1"]
modes = ["func"]
reason = "first stage of the plain synchronizer that retimes the port side's reset on clk_csr; its input is that reset, so the assertion only decides whether it falls at this edge or the next, and only the second stage reads it"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_band.band_complete", "u_band.read_done", "u_band.shadow_valid", "u_regs.ack_toggle",
      "u_regs.core_rdata", "u_regs.cycles", "u_regs.done", "u_regs.error", "u_regs.pass_index",
      "u_regs.pass_reg", "u_regs.pass_scale", "u_regs.pass_seq_len", "u_regs.pass_start",
      "u_regs.pass_window", "u_regs.retire_waits", "u_regs.scale", "u_regs.seq_len",
      "u_regs.slow_slices", "u_regs.stalls", "u_regs.window", "u_resets.armed", "u_retire.count",
      "u_retire.credits", "u_retire.entry_last", "u_retire.filled", "u_retire.out_last",
      "u_retire.out_valid", "u_retire.out_valid_q", "u_retire.read_pointer", "u_retire.ready_q",
      "u_retire.retire_wait", "u_retire.word_space", "u_retire.write_pair",
      "u_sequencer.band_release", "u_sequencer.beat", "u_sequencer.busy", "u_sequencer.data_kv",
      "u_sequencer.data_pair", "u_sequencer.data_push", "u_sequencer.flush_tgt_valid",
      "u_sequencer.g_load[0].load_k", "u_sequencer.g_load[0].load_v",
      "u_sequencer.g_load[1].load_k", "u_sequencer.g_load[1].load_v",
      "u_sequencer.g_load[2].load_k", "u_sequencer.g_load[2].load_v",
      "u_sequencer.g_load[3].load_k", "u_sequencer.g_load[3].load_v",
      "u_sequencer.g_load[4].load_k", "u_sequencer.g_load[4].load_v",
      "u_sequencer.g_load[5].load_k", "u_sequencer.g_load[5].load_v",
      "u_sequencer.g_load[6].load_k", "u_sequencer.g_load[6].load_v",
      "u_sequencer.g_load[7].load_k", "u_sequencer.g_load[7].load_v",
      "u_sequencer.g_marker[0].marker_valid", "u_sequencer.g_marker[1].marker_valid",
      "u_sequencer.hold_seen", "u_sequencer.key_row", "u_sequencer.mode", "u_sequencer.pass_begin",
      "u_sequencer.pass_done", "u_sequencer.pass_nqb", "u_sequencer.pass_running",
      "u_sequencer.pass_state", "u_sequencer.query_row", "u_sequencer.read_kv",
      "u_sequencer.read_need", "u_sequencer.read_pair", "u_sequencer.read_push",
      "u_sequencer.read_release", "u_sequencer.retired_seen", "u_sequencer.setup_count",
      "u_sequencer.setup_first", "u_sequencer.slow_slice_inc", "u_sequencer.stg_release",
      "u_softmax.g_copy[0].skip_q", "u_softmax.g_copy[0].tag_q", "u_softmax.g_copy[0].valid_q",
      "u_softmax.g_copy[1].skip_q", "u_softmax.g_copy[1].tag_q", "u_softmax.g_copy[1].valid_q",
      "u_softmax.pair_step", "u_softmax.read_pointer", "u_softmax.write_pointer",
      "u_stager.read_done", "u_stager.shadow_valid", "u_stager.stg_complete",
      "u_stall.stall_half_a_q", "u_stall.stall_half_b_q", "u_stall.stall_top_q",
      "u_stream_in.band_set_complete", "u_stream_in.err_kv_tlast", "u_stream_in.err_qd_tlast",
      "u_stream_in.kv_beat", "u_stream_in.kv_block", "u_stream_in.kv_pending",
      "u_stream_in.kv_ready", "u_stream_in.ld_last", "u_stream_in.ld_wr_valid",
      "u_stream_in.qd_beat", "u_stream_in.qd_block", "u_stream_in.qd_pending",
      "u_stream_in.qd_ready", "u_stream_in.stg_set_complete"]
modes = ["func"]
reason = "registers that the core reset clears: the synchronized reset is held for at least two clk_core edges, so each is cleared on the following edges whatever it took at the edge of the assertion"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["tile_rst_n", "u_psum.buffer_reset", "u_psum.g_bank[*].u_bank.bank_reset"]
modes = ["func"]
reason = "one-cycle copies of the synchronized core reset for the tiles and the partial-sum buffer; their input is that reset, which is held for at least two edges, so each copy is asserted for at least one whole cycle, one cycle later"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_band.read_is_v", "u_stager.read_is_do", "u_sequencer.band_release_slot", "u_sequencer.flush_tgt_retire",
      "u_sequencer.flush_tgt_row", "u_sequencer.flush_tgt_slot", "u_sequencer.stg_release_buf", "u_stream_in.qd_half",
      "u_stream_in.qd_is_do", "u_stream_in.qd_row", "u_stream_in.qd_buf", "u_stream_in.ld_slot",
      "u_stream_in.ld_wr_is_d", "u_stream_in.ld_wr_buf"]
modes = ["func"]
reason = "data registers loaded with a valid flag that the core reset clears (read_done, band_release, flush_tgt_valid, stg_release, qd_pending, ld_wr_valid, ld_last) and read only while that flag is set, so a value left by the edge of the assertion is never used"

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

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["*.u_icg.ENA"]
modes = ["func"]
reason = "the core reset holds most of these gates open, since their enables are ORed with the reset or with advance, which the reset forces, so the registers behind them are loaded whole on the held reset's edges; the softmax unit's other gates stop data registers that are loaded for a pair before that pair's later steps read them, and the reset clears the pair step, the FIFO pointers and the valid bits, so an edge passed or dropped in the cycle of the assertion leaves nothing that is read; bench run reset_writes asserts the core reset with all three stall copies set and the top's enable closed (checked at the assertion by make stall-checks), and the following arith_dot pass matches the model"

# POWER
# The SRAMs' Liberty carries only a small part of their power. The requirements' estimates for
# IR analysis are added to each instance. The tiles count the power of the tile's own sign-off
# run. The top is fed at its bumps, listed in the included file.
[power]
macro_mw.fakeram7_256x256 = 12
macro_mw.fakeram7_64x256 = 4
