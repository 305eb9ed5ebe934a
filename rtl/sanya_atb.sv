// Sanya-ATB top: stores, sequencer, softmax-gradient unit, memory side, registers and eight tiles.
module sanya_atb (
  input  logic         clk_core,
  input  logic         clk_csr,
  input  logic         rst_core_n,
  input  logic         rst_csr_n,

  // K, V and seeds
  input  logic [127:0] s_kv_tdata,
  input  logic         s_kv_tvalid,
  input  logic         s_kv_tlast,
  output logic         s_kv_tready,

  // Q, dO, L and D
  input  logic [127:0] s_qd_tdata,
  input  logic         s_qd_tvalid,
  input  logic         s_qd_tlast,
  output logic         s_qd_tready,

  // retired dK and dV
  output logic [127:0] m_ret_tdata,
  output logic         m_ret_tvalid,
  output logic         m_ret_tlast,
  input  logic         m_ret_tready,

  // register port
  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out
);

  localparam int ELEMS      = atb_pkg::ELEMS_PER_CYCLE;
  localparam int BEAT_WIDTH = 16 * ELEMS;
  localparam int TAG_W      = 12;
  localparam int FIFO_PAIRS = 4;                 // push FIFO, three pairs in flight at most

  // RESETS
  logic core_rst_n;
  logic csr_hs_rst_n;
  logic csr_late_rst_n;
  logic csr_core_rst_n;
  logic core_hs_rst_n;
  logic reset;

  atb_resets u_resets (
    .clk_core       (clk_core),
    .clk_csr        (clk_csr),
    .rst_core_n     (rst_core_n),
    .rst_csr_n      (rst_csr_n),
    .scan_mode      (scan_mode),
    .core_rst_n     (core_rst_n),
    .csr_hs_rst_n   (csr_hs_rst_n),
    .csr_late_rst_n (csr_late_rst_n),
    .csr_core_rst_n (csr_core_rst_n),
    .core_hs_rst_n  (core_hs_rst_n)
  );

  assign reset = ~core_rst_n;

  // REGISTERS
  logic        req_toggle;
  logic        held_we;
  logic [5:0]  held_word;
  logic [31:0] held_wdata;
  logic        ack_toggle;
  logic [31:0] core_rdata;

  logic        pass_start;
  logic [15:0] pass_seq_len;
  logic [8:0]  pass_index;
  logic [15:0] pass_window;
  logic [31:0] pass_scale;
  logic        pass_begin;
  logic        pass_running;
  logic        busy;
  logic        pass_done;
  logic        pass_retired;
  logic [12:0] pass_nqb;
  logic [12:0] pass_nkb;
  logic        err_kv_tlast;
  logic        err_qd_tlast;
  logic [3:0]  slow_slice_inc;
  logic        retire_wait;

  logic        stall_top;
  logic [1:0]  stall_tile;
  logic        advance;

  atb_reg_port u_reg_port (
    .clk_csr    (clk_csr),
    .hs_rst_n   (csr_hs_rst_n),
    .late_rst_n (csr_late_rst_n),
    .core_rst_n (csr_core_rst_n),
    .csr_req    (csr_req),
    .csr_we     (csr_we),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .req_toggle (req_toggle),
    .held_we    (held_we),
    .held_word  (held_word),
    .held_wdata (held_wdata),
    .ack_toggle (ack_toggle),
    .core_rdata (core_rdata)
  );

  atb_regs u_regs (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .hs_rst_n       (core_hs_rst_n),
    .req_toggle     (req_toggle),
    .held_we        (held_we),
    .held_word      (held_word),
    .held_wdata     (held_wdata),
    .ack_toggle     (ack_toggle),
    .core_rdata     (core_rdata),
    .pass_start     (pass_start),
    .pass_seq_len   (pass_seq_len),
    .pass_index     (pass_index),
    .pass_window    (pass_window),
    .pass_scale     (pass_scale),
    .busy           (busy),
    .pass_done      (pass_done),
    .err_kv_tlast   (err_kv_tlast),
    .err_qd_tlast   (err_qd_tlast),
    .stall          (stall_top),
    .slow_slice_inc (slow_slice_inc),
    .retire_wait    (retire_wait)
  );

  // STREAM INPUT
  logic         stg_wr_valid;
  logic         stg_wr_ready;
  logic         stg_wr_half;
  logic         stg_wr_is_do;
  logic [5:0]   stg_wr_addr;
  logic [255:0] stg_wr_data;
  logic         ld_wr_valid;
  logic         ld_wr_buf;
  logic         ld_wr_is_d;
  logic [1:0]   ld_wr_group;
  logic [127:0] ld_wr_data;
  logic         stg_set_complete;
  logic         stg_set_buf;
  logic [1:0]   stg_complete;

  logic         band_wr_valid;
  logic         band_wr_ready;
  logic         band_wr_half;
  logic         band_wr_is_v;
  logic [7:0]   band_wr_addr;
  logic [255:0] band_wr_data;
  logic         band_set_complete;
  logic [2:0]   band_set_slot;
  logic [7:0]   band_complete;

  logic         seed_valid;
  logic         seed_done;
  logic [1:0]   seed_bank;
  logic         seed_is_dv;
  logic [7:0]   seed_addr;
  logic         seed_first;
  logic         seed_last;
  logic [255:0] seed_data;
  logic [7:0]   psum_free;
  logic [7:0]   psum_seeded;

  atb_stream_in u_stream_in (
    .clk               (clk_core),
    .reset             (reset),
    .scan_en           (scan_en),
    .pass_start        (pass_begin),
    .pass_running      (pass_running),
    .pass_nqb          (pass_nqb),
    .pass_nkb          (pass_nkb),
    .err_kv_tlast      (err_kv_tlast),
    .err_qd_tlast      (err_qd_tlast),
    .s_kv_tdata        (s_kv_tdata),
    .s_kv_tvalid       (s_kv_tvalid),
    .s_kv_tlast        (s_kv_tlast),
    .s_kv_tready       (s_kv_tready),
    .s_qd_tdata        (s_qd_tdata),
    .s_qd_tvalid       (s_qd_tvalid),
    .s_qd_tlast        (s_qd_tlast),
    .s_qd_tready       (s_qd_tready),
    .stg_wr_valid      (stg_wr_valid),
    .stg_wr_ready      (stg_wr_ready),
    .stg_wr_half       (stg_wr_half),
    .stg_wr_is_do      (stg_wr_is_do),
    .stg_wr_addr       (stg_wr_addr),
    .stg_wr_data       (stg_wr_data),
    .ld_wr_valid       (ld_wr_valid),
    .ld_wr_buf         (ld_wr_buf),
    .ld_wr_is_d        (ld_wr_is_d),
    .ld_wr_group       (ld_wr_group),
    .ld_wr_data        (ld_wr_data),
    .stg_set_complete  (stg_set_complete),
    .stg_set_buf       (stg_set_buf),
    .stg_complete      (stg_complete),
    .band_wr_valid     (band_wr_valid),
    .band_wr_ready     (band_wr_ready),
    .band_wr_half      (band_wr_half),
    .band_wr_is_v      (band_wr_is_v),
    .band_wr_addr      (band_wr_addr),
    .band_wr_data      (band_wr_data),
    .band_set_complete (band_set_complete),
    .band_set_slot     (band_set_slot),
    .band_complete     (band_complete),
    .seed_valid        (seed_valid),
    .seed_done         (seed_done),
    .seed_bank         (seed_bank),
    .seed_is_dv        (seed_is_dv),
    .seed_addr         (seed_addr),
    .seed_first        (seed_first),
    .seed_last         (seed_last),
    .seed_data         (seed_data),
    .psum_free         (psum_free)
  );

  // QUERY STAGER
  logic                        stg_rd_valid;
  logic                        stg_rd_is_do;
  logic [5:0]                  stg_rd_addr;
  logic                        stg_rd_upper;
  logic                        ld_sel_buf;
  logic [3:0]                  ld_sel_row;
  logic [31:0]                 ld_l;
  logic [31:0]                 ld_d;
  logic                        stg_release;
  logic                        stg_release_buf;
  logic [1:0][4*BEAT_WIDTH-1:0] qd_data;

  atb_query_stager #(
    .ELEMS_PER_CYCLE (ELEMS)
  ) u_stager (
    .clk              (clk_core),
    .reset            (reset),
    .advance          (advance),
    .scan_en          (scan_en),
    .stg_wr_valid     (stg_wr_valid),
    .stg_wr_ready     (stg_wr_ready),
    .stg_wr_half      (stg_wr_half),
    .stg_wr_is_do     (stg_wr_is_do),
    .stg_wr_addr      (stg_wr_addr),
    .stg_wr_data      (stg_wr_data),
    .ld_wr_valid      (ld_wr_valid),
    .ld_wr_buf        (ld_wr_buf),
    .ld_wr_is_d       (ld_wr_is_d),
    .ld_wr_group      (ld_wr_group),
    .ld_wr_data       (ld_wr_data),
    .stg_set_complete (stg_set_complete),
    .stg_set_buf      (stg_set_buf),
    .stg_release      (stg_release),
    .stg_release_buf  (stg_release_buf),
    .stg_complete     (stg_complete),
    .rd_valid         (stg_rd_valid),
    .rd_is_do         (stg_rd_is_do),
    .rd_addr          (stg_rd_addr),
    .rd_upper         (stg_rd_upper),
    .ld_sel_buf       (ld_sel_buf),
    .ld_sel_row       (ld_sel_row),
    .ld_l             (ld_l),
    .ld_d             (ld_d),
    .qd_data          (qd_data)
  );

  // BAND STORE
  logic              band_rd_valid;
  logic              band_rd_is_v;
  logic [7:0]        band_rd_addr;
  logic              band_release;
  logic [2:0]        band_release_slot;
  logic [1:0][255:0] kv_data;

  atb_band_store u_band (
    .clk               (clk_core),
    .reset             (reset),
    .advance           (advance),
    .scan_en           (scan_en),
    .band_wr_valid     (band_wr_valid),
    .band_wr_ready     (band_wr_ready),
    .band_wr_half      (band_wr_half),
    .band_wr_is_v      (band_wr_is_v),
    .band_wr_addr      (band_wr_addr),
    .band_wr_data      (band_wr_data),
    .band_set_complete (band_set_complete),
    .band_set_slot     (band_set_slot),
    .band_release      (band_release),
    .band_release_slot (band_release_slot),
    .band_complete     (band_complete),
    .rd_valid          (band_rd_valid),
    .rd_is_v           (band_rd_is_v),
    .rd_addr           (band_rd_addr),
    .kv_data           (kv_data)
  );

  // SEQUENCER
  logic             seq_wait;
  logic             retire_empty;
  logic [1:0]       ctl_valid;
  logic [1:0][2:0]  ctl_beat;
  logic [1:0]       ctl_row_first;
  logic [7:0]       kv_load_k;
  logic [7:0]       kv_load_v;
  logic             sm_push;
  logic [31:0]      sm_push_l;
  logic [31:0]      sm_push_d;
  logic             sm_push_masked;
  logic [TAG_W-1:0] sm_push_tag;
  logic             flush_tgt_valid;
  logic [2:0]       flush_tgt_slot;
  logic [3:0]       flush_tgt_row;
  logic             flush_tgt_retire;

  logic [1:0]             pds_valid;
  logic [1:0]             pds_skip;
  logic [1:0][15:0]       pds_p;
  logic [1:0][15:0]       pds_ds;
  logic [1:0][TAG_W-1:0]  pds_tag;

  logic [7:0]       part_valid;
  logic [7:0]       part_is_dp;
  logic [7:0][31:0] part_data;
  logic [7:0]       part_hold;
  logic [7:0]       flush_valid;
  logic [7:0][31:0] flush_data;
  logic [7:0]       flush_pop;

  assign retire_empty = ~m_ret_tvalid;

  atb_sequencer #(
    .ELEMS_PER_CYCLE (ELEMS),
    .TAG_W           (TAG_W)
  ) u_sequencer (
    .clk               (clk_core),
    .reset             (reset),
    .advance           (advance),
    .scan_en           (scan_en),
    .pass_start        (pass_start),
    .pass_seq_len      (pass_seq_len),
    .pass_index        (pass_index),
    .pass_window       (pass_window),
    .pass_retired      (pass_retired),
    .retire_empty      (retire_empty),
    .pass_begin        (pass_begin),
    .pass_nqb          (pass_nqb),
    .pass_nkb          (pass_nkb),
    .pass_running      (pass_running),
    .busy              (busy),
    .pass_done         (pass_done),
    .seq_wait          (seq_wait),
    .stg_complete      (stg_complete),
    .band_complete     (band_complete),
    .psum_seeded       (psum_seeded),
    .stg_rd_valid      (stg_rd_valid),
    .stg_rd_is_do      (stg_rd_is_do),
    .stg_rd_addr       (stg_rd_addr),
    .stg_rd_upper      (stg_rd_upper),
    .ld_sel_buf        (ld_sel_buf),
    .ld_sel_row        (ld_sel_row),
    .ld_l              (ld_l),
    .ld_d              (ld_d),
    .stg_release       (stg_release),
    .stg_release_buf   (stg_release_buf),
    .band_rd_valid     (band_rd_valid),
    .band_rd_is_v      (band_rd_is_v),
    .band_rd_addr      (band_rd_addr),
    .band_release      (band_release),
    .band_release_slot (band_release_slot),
    .ctl_valid         (ctl_valid),
    .ctl_beat          (ctl_beat),
    .ctl_row_first     (ctl_row_first),
    .kv_load_k         (kv_load_k),
    .kv_load_v         (kv_load_v),
    .sm_push           (sm_push),
    .sm_push_l         (sm_push_l),
    .sm_push_d         (sm_push_d),
    .sm_push_masked    (sm_push_masked),
    .sm_push_tag       (sm_push_tag),
    .pds_valid         (pds_valid[0]),
    .pds_tag           (pds_tag[0]),
    .flush_tgt_valid   (flush_tgt_valid),
    .flush_tgt_slot    (flush_tgt_slot),
    .flush_tgt_row     (flush_tgt_row),
    .flush_tgt_retire  (flush_tgt_retire),
    .part_hold         (part_hold),
    .slow_slice_inc    (slow_slice_inc)
  );

  // STALL
  logic out_blocked;

  atb_stall u_stall (
    .clk          (clk_core),
    .reset        (reset),
    .pass_running (pass_running),
    .out_blocked  (out_blocked),
    .seq_wait     (seq_wait),
    .part_hold    (part_hold),
    .stall_top    (stall_top),
    .stall_tile   (stall_tile),
    .advance      (advance)
  );

  // SOFTMAX-GRADIENT UNIT
  atb_softmax_grad #(
    .TAG_WIDTH  (TAG_W),
    .COPIES     (2),
    .FIFO_DEPTH (FIFO_PAIRS)
  ) u_softmax (
    .clk            (clk_core),
    .reset          (reset),
    .advance        (advance),
    .scan_en        (scan_en),
    .scale          (pass_scale),
    .sm_push        (sm_push),
    .sm_push_l      (sm_push_l),
    .sm_push_d      (sm_push_d),
    .sm_push_masked (sm_push_masked),
    .sm_push_tag    (sm_push_tag),
    .part_valid     (part_valid),
    .part_is_dp     (part_is_dp),
    .part_data      (part_data),
    .pds_valid      (pds_valid),
    .pds_skip       (pds_skip),
    .pds_p          (pds_p),
    .pds_ds         (pds_ds),
    .pds_tag        (pds_tag)
  );

  // PARTIAL-SUM BUFFER AND RETIRE OUTPUT
  logic         ret_space;
  logic         ret_reserve;
  logic         ret_word_valid;
  logic         ret_word_last;
  logic [255:0] ret_word_data;

  atb_psum_buffer u_psum (
    .clk              (clk_core),
    .reset            (reset),
    .scan_en          (scan_en),
    .pass_start       (pass_begin),
    .pass_nkb         (pass_nkb),
    .pass_retired     (pass_retired),
    .flush_tgt_valid  (flush_tgt_valid),
    .flush_tgt_slot   (flush_tgt_slot),
    .flush_tgt_row    (flush_tgt_row),
    .flush_tgt_retire (flush_tgt_retire),
    .flush_valid      (flush_valid),
    .flush_data       (flush_data),
    .flush_pop        (flush_pop),
    .psum_seeded      (psum_seeded),
    .psum_free        (psum_free),
    .seed_valid       (seed_valid),
    .seed_bank        (seed_bank),
    .seed_is_dv       (seed_is_dv),
    .seed_addr        (seed_addr),
    .seed_first       (seed_first),
    .seed_last        (seed_last),
    .seed_data        (seed_data),
    .seed_done        (seed_done),
    .ret_space        (ret_space),
    .ret_reserve      (ret_reserve),
    .ret_word_valid   (ret_word_valid),
    .ret_word_last    (ret_word_last),
    .ret_word_data    (ret_word_data)
  );

  atb_retire_out u_retire (
    .clk          (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .word_valid   (ret_word_valid),
    .word_last    (ret_word_last),
    .word_data    (ret_word_data),
    .word_reserve (ret_reserve),
    .word_space   (ret_space),
    .m_ret_tdata  (m_ret_tdata),
    .m_ret_tvalid (m_ret_tvalid),
    .m_ret_tlast  (m_ret_tlast),
    .m_ret_tready (m_ret_tready),
    .out_blocked  (out_blocked),
    .retire_wait  (retire_wait)
  );

  // TILE RESETS
  // One register a half, placed by its cluster, so that the reset crosses the die in two cycles.
  logic [1:0] tile_rst_n;

  always_ff @(posedge clk_core) begin
    tile_rst_n <= {2{core_rst_n}};
  end

  // TILES
  // Tiles 4h to 4h+3 take half h's beat registers, markers, broadcast copy and stall copy.
  // Tile t takes the row register's 128-bit half t mod 2.

  atb_tile u_tile0 (
    .clk_core      (clk_core),
    .rst_core_n    (tile_rst_n[0]),
    .stall         (stall_tile[0]),
    .qd_data       (qd_data[0][0*BEAT_WIDTH +: BEAT_WIDTH]),
    .ctl_valid     (ctl_valid[0]),
    .ctl_beat      (ctl_beat[0]),
    .ctl_row_first (ctl_row_first[0]),
    .kv_data       (kv_data[0][0 +: 128]),
    .kv_load_k     (kv_load_k[0]),
    .kv_load_v     (kv_load_v[0]),
    .pds_valid     (pds_valid[0]),
    .pds_skip      (pds_skip[0]),
    .pds_first     (pds_tag[0][0]),
    .pds_last      (pds_tag[0][1]),
    .pds_p         (pds_p[0]),
    .pds_ds        (pds_ds[0]),
    .part_valid    (part_valid[0]),
    .part_is_dp    (part_is_dp[0]),
    .part_data     (part_data[0]),
    .part_hold     (part_hold[0]),
    .flush_valid   (flush_valid[0]),
    .flush_data    (flush_data[0]),
    .flush_pop     (flush_pop[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  atb_tile u_tile1 (
    .clk_core      (clk_core),
    .rst_core_n    (tile_rst_n[0]),
    .stall         (stall_tile[0]),
    .qd_data       (qd_data[0][1*BEAT_WIDTH +: BEAT_WIDTH]),
    .ctl_valid     (ctl_valid[0]),
    .ctl_beat      (ctl_beat[0]),
    .ctl_row_first (ctl_row_first[0]),
    .kv_data       (kv_data[0][128 +: 128]),
    .kv_load_k     (kv_load_k[1]),
    .kv_load_v     (kv_load_v[1]),
    .pds_valid     (pds_valid[0]),
    .pds_skip      (pds_skip[0]),
    .pds_first     (pds_tag[0][0]),
    .pds_last      (pds_tag[0][1]),
    .pds_p         (pds_p[0]),
    .pds_ds        (pds_ds[0]),
    .part_valid    (part_valid[1]),
    .part_is_dp    (part_is_dp[1]),
    .part_data     (part_data[1]),
    .part_hold     (part_hold[1]),
    .flush_valid   (flush_valid[1]),
    .flush_data    (flush_data[1]),
    .flush_pop     (flush_pop[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  atb_tile u_tile2 (
    .clk_core      (clk_core),
    .rst_core_n    (tile_rst_n[0]),
    .stall         (stall_tile[0]),
    .qd_data       (qd_data[0][2*BEAT_WIDTH +: BEAT_WIDTH]),
    .ctl_valid     (ctl_valid[0]),
    .ctl_beat      (ctl_beat[0]),
    .ctl_row_first (ctl_row_first[0]),
    .kv_data       (kv_data[0][0 +: 128]),
    .kv_load_k     (kv_load_k[2]),
    .kv_load_v     (kv_load_v[2]),
    .pds_valid     (pds_valid[0]),
    .pds_skip      (pds_skip[0]),
    .pds_first     (pds_tag[0][0]),
    .pds_last      (pds_tag[0][1]),
    .pds_p         (pds_p[0]),
    .pds_ds        (pds_ds[0]),
    .part_valid    (part_valid[2]),
    .part_is_dp    (part_is_dp[2]),
    .part_data     (part_data[2]),
    .part_hold     (part_hold[2]),
    .flush_valid   (flush_valid[2]),
    .flush_data    (flush_data[2]),
    .flush_pop     (flush_pop[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  atb_tile u_tile3 (
    .clk_core      (clk_core),
    .rst_core_n    (tile_rst_n[0]),
    .stall         (stall_tile[0]),
    .qd_data       (qd_data[0][3*BEAT_WIDTH +: BEAT_WIDTH]),
    .ctl_valid     (ctl_valid[0]),
    .ctl_beat      (ctl_beat[0]),
    .ctl_row_first (ctl_row_first[0]),
    .kv_data       (kv_data[0][128 +: 128]),
    .kv_load_k     (kv_load_k[3]),
    .kv_load_v     (kv_load_v[3]),
    .pds_valid     (pds_valid[0]),
    .pds_skip      (pds_skip[0]),
    .pds_first     (pds_tag[0][0]),
    .pds_last      (pds_tag[0][1]),
    .pds_p         (pds_p[0]),
    .pds_ds        (pds_ds[0]),
    .part_valid    (part_valid[3]),
    .part_is_dp    (part_is_dp[3]),
    .part_data     (part_data[3]),
    .part_hold     (part_hold[3]),
    .flush_valid   (flush_valid[3]),
    .flush_data    (flush_data[3]),
    .flush_pop     (flush_pop[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  atb_tile u_tile4 (
    .clk_core      (clk_core),
    .rst_core_n    (tile_rst_n[1]),
    .stall         (stall_tile[1]),
    .qd_data       (qd_data[1][0*BEAT_WIDTH +: BEAT_WIDTH]),
    .ctl_valid     (ctl_valid[1]),
    .ctl_beat      (ctl_beat[1]),
    .ctl_row_first (ctl_row_first[1]),
    .kv_data       (kv_data[1][0 +: 128]),
    .kv_load_k     (kv_load_k[4]),
    .kv_load_v     (kv_load_v[4]),
    .pds_valid     (pds_valid[1]),
    .pds_skip      (pds_skip[1]),
    .pds_first     (pds_tag[1][0]),
    .pds_last      (pds_tag[1][1]),
    .pds_p         (pds_p[1]),
    .pds_ds        (pds_ds[1]),
    .part_valid    (part_valid[4]),
    .part_is_dp    (part_is_dp[4]),
    .part_data     (part_data[4]),
    .part_hold     (part_hold[4]),
    .flush_valid   (flush_valid[4]),
    .flush_data    (flush_data[4]),
    .flush_pop     (flush_pop[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  atb_tile u_tile5 (
    .clk_core      (clk_core),
    .rst_core_n    (tile_rst_n[1]),
    .stall         (stall_tile[1]),
    .qd_data       (qd_data[1][1*BEAT_WIDTH +: BEAT_WIDTH]),
    .ctl_valid     (ctl_valid[1]),
    .ctl_beat      (ctl_beat[1]),
    .ctl_row_first (ctl_row_first[1]),
    .kv_data       (kv_data[1][128 +: 128]),
    .kv_load_k     (kv_load_k[5]),
    .kv_load_v     (kv_load_v[5]),
    .pds_valid     (pds_valid[1]),
    .pds_skip      (pds_skip[1]),
    .pds_first     (pds_tag[1][0]),
    .pds_last      (pds_tag[1][1]),
    .pds_p         (pds_p[1]),
    .pds_ds        (pds_ds[1]),
    .part_valid    (part_valid[5]),
    .part_is_dp    (part_is_dp[5]),
    .part_data     (part_data[5]),
    .part_hold     (part_hold[5]),
    .flush_valid   (flush_valid[5]),
    .flush_data    (flush_data[5]),
    .flush_pop     (flush_pop[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  atb_tile u_tile6 (
    .clk_core      (clk_core),
    .rst_core_n    (tile_rst_n[1]),
    .stall         (stall_tile[1]),
    .qd_data       (qd_data[1][2*BEAT_WIDTH +: BEAT_WIDTH]),
    .ctl_valid     (ctl_valid[1]),
    .ctl_beat      (ctl_beat[1]),
    .ctl_row_first (ctl_row_first[1]),
    .kv_data       (kv_data[1][0 +: 128]),
    .kv_load_k     (kv_load_k[6]),
    .kv_load_v     (kv_load_v[6]),
    .pds_valid     (pds_valid[1]),
    .pds_skip      (pds_skip[1]),
    .pds_first     (pds_tag[1][0]),
    .pds_last      (pds_tag[1][1]),
    .pds_p         (pds_p[1]),
    .pds_ds        (pds_ds[1]),
    .part_valid    (part_valid[6]),
    .part_is_dp    (part_is_dp[6]),
    .part_data     (part_data[6]),
    .part_hold     (part_hold[6]),
    .flush_valid   (flush_valid[6]),
    .flush_data    (flush_data[6]),
    .flush_pop     (flush_pop[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  atb_tile u_tile7 (
    .clk_core      (clk_core),
    .rst_core_n    (tile_rst_n[1]),
    .stall         (stall_tile[1]),
    .qd_data       (qd_data[1][3*BEAT_WIDTH +: BEAT_WIDTH]),
    .ctl_valid     (ctl_valid[1]),
    .ctl_beat      (ctl_beat[1]),
    .ctl_row_first (ctl_row_first[1]),
    .kv_data       (kv_data[1][128 +: 128]),
    .kv_load_k     (kv_load_k[7]),
    .kv_load_v     (kv_load_v[7]),
    .pds_valid     (pds_valid[1]),
    .pds_skip      (pds_skip[1]),
    .pds_first     (pds_tag[1][0]),
    .pds_last      (pds_tag[1][1]),
    .pds_p         (pds_p[1]),
    .pds_ds        (pds_ds[1]),
    .part_valid    (part_valid[7]),
    .part_is_dp    (part_is_dp[7]),
    .part_data     (part_data[7]),
    .part_hold     (part_hold[7]),
    .flush_valid   (flush_valid[7]),
    .flush_data    (flush_data[7]),
    .flush_pop     (flush_pop[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28])
  );

  // SCAN
  // The top's own chains are stitched after placement.
  assign scan_out[36:32] = '0;

endmodule
