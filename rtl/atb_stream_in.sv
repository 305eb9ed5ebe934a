// Stream inputs: K, V and seeds into the band store and partial-sum banks, Q and dO into the stager.
module atb_stream_in (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // PASS
  input  logic         pass_start,
  input  logic         pass_running,
  input  logic [12:0]  pass_nqb,
  input  logic [12:0]  pass_nkb,
  output logic         err_kv_tlast,
  output logic         err_qd_tlast,

  // K, V AND SEED STREAM
  input  logic [127:0] s_kv_tdata,
  input  logic         s_kv_tvalid,
  input  logic         s_kv_tlast,
  output logic         s_kv_tready,

  // Q, DO, L AND D STREAM
  input  logic [127:0] s_qd_tdata,
  input  logic         s_qd_tvalid,
  input  logic         s_qd_tlast,
  output logic         s_qd_tready,

  // STAGER
  output logic         stg_wr_valid,
  input  logic         stg_wr_ready,
  output logic         stg_wr_half,
  output logic         stg_wr_is_do,
  output logic [5:0]   stg_wr_addr,         // buffer, row, part
  output logic [255:0] stg_wr_data,
  output logic         ld_wr_valid,
  output logic         ld_wr_buf,
  output logic         ld_wr_is_d,
  output logic [1:0]   ld_wr_group,
  output logic [127:0] ld_wr_data,
  output logic         stg_set_complete,
  output logic         stg_set_buf,
  input  logic [1:0]   stg_complete,

  // BAND STORE
  output logic         band_wr_valid,
  input  logic         band_wr_ready,
  output logic         band_wr_half,
  output logic         band_wr_is_v,
  output logic [7:0]   band_wr_addr,        // slot, row, part
  output logic [255:0] band_wr_data,
  output logic         band_set_complete,
  output logic [2:0]   band_set_slot,
  input  logic [7:0]   band_complete,

  // PARTIAL-SUM SEEDS
  output logic         seed_valid,
  input  logic         seed_done,
  output logic [1:0]   seed_bank,
  output logic         seed_is_dv,
  output logic [7:0]   seed_addr,           // slot, row, tile bit
  output logic         seed_first,
  output logic         seed_last,
  output logic [255:0] seed_data,
  input  logic [7:0]   psum_free
);

  // K/V BEAT COUNT
  // Beats 0 to 255 are K and V rows for the band store, 256 to 767 the dK and dV seeds.
  logic [9:0]   kv_beat;
  logic [12:0]  kv_block;
  logic         kv_transfer;
  logic         kv_packet_end;
  logic [9:0]   kv_beat_next;
  logic [12:0]  kv_block_next;

  assign kv_transfer   = s_kv_tvalid & s_kv_tready;
  assign kv_packet_end = (kv_beat == 10'd767);
  assign kv_beat_next  = ~kv_transfer ? kv_beat : (kv_packet_end ? 10'd0 : kv_beat + 10'd1);
  assign kv_block_next = (kv_transfer & kv_packet_end) ? kv_block + 13'd1 : kv_block;

  always_ff @(posedge clk) begin
    if (reset) begin
      kv_beat      <= 10'd0;
      kv_block     <= 13'd0;
      err_kv_tlast <= 1'b0;
    end else begin
      if (pass_start) begin
        kv_beat  <= 10'd0;
        kv_block <= 13'd0;
      end else begin
        kv_beat  <= kv_beat_next;
        kv_block <= kv_block_next;
      end
      err_kv_tlast <= kv_transfer & (s_kv_tlast != kv_packet_end);
    end
  end

  // K/V WORD ASSEMBLY
  // An even beat waits in the hold register and the odd beat completes the word, which is
  // the low beat in bits 127:0 for both the band store and the partial-sum layout.
  logic [127:0] kv_hold;
  logic [255:0] kv_word;
  logic         kv_pending;
  logic [8:0]   kv_word_index;            // beat / 2
  logic [2:0]   kv_word_slot;
  logic         kv_word_seed;
  logic         kv_word_taken;
  logic         kv_pending_next;

  assign kv_word_seed    = (kv_word_index[8:7] != 2'b00);
  assign kv_word_taken   = kv_word_seed ? seed_done : band_wr_ready;
  assign kv_pending_next = (kv_pending & ~kv_word_taken) | (kv_transfer & kv_beat[0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      kv_pending <= 1'b0;
    end else begin
      kv_pending <= kv_pending_next;
    end
  end

  logic kv_hold_clk;
  logic kv_word_clk;

  atb_clock_gate u_kv_hold_gate (
    .clk         (clk),
    .enable      ((kv_transfer & ~kv_beat[0]) | reset),
    .test_enable (scan_en),
    .gated_clk   (kv_hold_clk)
  );

  atb_clock_gate u_kv_word_gate (
    .clk         (clk),
    .enable      ((kv_transfer & kv_beat[0]) | reset),
    .test_enable (scan_en),
    .gated_clk   (kv_word_clk)
  );

  always_ff @(posedge kv_hold_clk) begin
    kv_hold <= s_kv_tdata;
  end

  always_ff @(posedge kv_word_clk) begin
    kv_word       <= {s_kv_tdata, kv_hold};
    kv_word_index <= kv_beat[9:1];
    kv_word_slot  <= kv_block[2:0];
  end

  // BAND STORE WRITES
  assign band_wr_valid = kv_pending & ~kv_word_seed;
  assign band_wr_half  = kv_word_index[1];
  assign band_wr_is_v  = kv_word_index[6];
  assign band_wr_addr  = {kv_word_slot, kv_word_index[5:2], kv_word_index[0]};
  assign band_wr_data  = kv_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      band_set_complete <= 1'b0;
    end else begin
      band_set_complete <= band_wr_valid & band_wr_ready & (kv_word_index == 9'd127);
    end
  end

  always_ff @(posedge clk) begin
    band_set_slot <= kv_word_slot;
  end

  // SEED WRITES
  assign seed_valid = kv_pending & kv_word_seed;
  assign seed_is_dv = kv_word_index[8];
  assign seed_bank  = kv_word_index[2:1];
  assign seed_addr  = {kv_word_slot, kv_word_index[6:3], kv_word_index[0]};
  assign seed_first = (kv_word_index == 9'd128);
  assign seed_last  = (kv_word_index == 9'd383);
  assign seed_data  = kv_word;

  // K/V READY
  // Beat 0 waits for its band slot and beat 256 for its partial-sum slot. An odd beat needs
  // the word register, which is free once the last word has been taken. Each term is formed
  // for the three outcomes of this cycle's handshake (none, a beat, the packet's last beat),
  // so the late s_kv_tvalid only selects among them.
  logic [12:0] kv_block_plus;
  logic        kv_pending_kept;
  logic        kv_ready_stay;
  logic        kv_ready_step;
  logic        kv_ready_wrap;
  logic        kv_ready_next;

  assign kv_block_plus   = kv_block + 13'd1;
  assign kv_pending_kept = kv_pending & ~kv_word_taken;

  assign kv_ready_stay = (kv_block < pass_nkb)
                       & ~((kv_beat == 10'd0) & band_complete[kv_block[2:0]])
                       & ~((kv_beat == 10'd256) & ~psum_free[kv_block[2:0]])
                       & ~(kv_beat[0] & kv_pending_kept);
  assign kv_ready_step = (kv_block < pass_nkb)
                       & ~((kv_beat == 10'd255) & ~psum_free[kv_block[2:0]])
                       & ~(~kv_beat[0] & kv_pending_kept);
  assign kv_ready_wrap = (kv_block_plus < pass_nkb) & ~band_complete[kv_block_plus[2:0]];

  assign kv_ready_next = pass_running & ~pass_start
                       & (~kv_transfer ? kv_ready_stay
                          : (kv_packet_end ? kv_ready_wrap : kv_ready_step));

  logic kv_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      kv_ready <= 1'b0;
    end else begin
      kv_ready <= kv_ready_next;
    end
  end

  assign s_kv_tready = kv_ready & ~reset;

  // Q/DO BEAT COUNT
  // Beats 0 to 255 are Q and dO rows, eight a row with half A first, 256 to 263 L and D.
  logic [8:0]   qd_beat;
  logic [12:0]  qd_block;
  logic         qd_transfer;
  logic         qd_packet_end;
  logic [8:0]   qd_beat_next;
  logic [12:0]  qd_block_next;
  logic [1:0]   qd_slot;

  assign qd_transfer   = s_qd_tvalid & s_qd_tready;
  assign qd_packet_end = (qd_beat == 9'd263);
  assign qd_beat_next  = ~qd_transfer ? qd_beat : (qd_packet_end ? 9'd0 : qd_beat + 9'd1);
  assign qd_block_next = (qd_transfer & qd_packet_end) ? qd_block + 13'd1 : qd_block;
  assign qd_slot       = qd_beat[1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      qd_beat      <= 9'd0;
      qd_block     <= 13'd0;
      err_qd_tlast <= 1'b0;
    end else begin
      if (pass_start) begin
        qd_beat  <= 9'd0;
        qd_block <= 13'd0;
      end else begin
        qd_beat  <= qd_beat_next;
        qd_block <= qd_block_next;
      end
      err_qd_tlast <= qd_transfer & (s_qd_tlast != qd_packet_end);
    end
  end

  // Q/DO WORD ASSEMBLY
  // Four beats give one tile each, so part 0 of the stager word collects the low 64 bits of
  // the four beats and part 1 the high 64 bits. Both words are written before the next
  // group of four may start. L and D beats pass through the same slots.
  logic [3:0][63:0] qd_low;
  logic [3:0][63:0] qd_high;
  logic [1:0]       qd_pending;           // part 1, part 0 not yet written
  logic [1:0]       qd_pending_next;
  logic [1:0]       qd_pending_drain;      // pending words after this cycle's write
  logic             qd_half;
  logic             qd_is_do;
  logic [3:0]       qd_row;
  logic             qd_buf;
  logic             qd_group_end;

  assign qd_group_end    = qd_transfer & (qd_slot == 2'd3) & ~qd_beat[8];
  assign qd_pending_drain = {qd_pending[1] & ~(stg_wr_ready & ~qd_pending[0]),
                             qd_pending[0] & ~stg_wr_ready};
  assign qd_pending_next  = qd_group_end ? 2'b11 : qd_pending_drain;

  always_ff @(posedge clk) begin
    if (reset) begin
      qd_pending <= 2'b00;
    end else begin
      qd_pending <= qd_pending_next;
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic        slot_clk;
    logic [63:0] low;
    logic [63:0] high;

    atb_clock_gate u_gate (
      .clk         (clk),
      .enable      ((qd_transfer & (qd_slot == slot)) | reset),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      low  <= s_qd_tdata[63:0];
      high <= s_qd_tdata[127:64];
    end

    assign qd_low[slot]  = low;
    assign qd_high[slot] = high;
  end

  always_ff @(posedge clk) begin
    if (qd_group_end) begin
      qd_half  <= qd_beat[2];
      qd_is_do <= qd_beat[7];
      qd_row   <= qd_beat[6:3];
      qd_buf   <= qd_block[0];
    end
  end

  // STAGER WRITES
  assign stg_wr_valid = |qd_pending;
  assign stg_wr_half  = qd_half;
  assign stg_wr_is_do = qd_is_do;
  assign stg_wr_addr  = {qd_buf, qd_row, ~qd_pending[0]};
  assign stg_wr_data  = qd_pending[0] ? qd_low : qd_high;

  // L AND D WRITES
  logic [1:0] ld_slot;
  logic       ld_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      ld_wr_valid      <= 1'b0;
      ld_last          <= 1'b0;
      stg_set_complete <= 1'b0;
    end else begin
      ld_wr_valid      <= qd_transfer & qd_beat[8];
      ld_last          <= qd_transfer & qd_packet_end;
      stg_set_complete <= ld_last;
    end
  end

  always_ff @(posedge clk) begin
    if (qd_transfer & qd_beat[8]) begin
      ld_slot    <= qd_slot;
      ld_wr_is_d <= qd_beat[2];
      ld_wr_buf  <= qd_block[0];
    end
  end

  assign ld_wr_group = ld_slot;
  assign ld_wr_data  = {qd_high[ld_slot], qd_low[ld_slot]};
  assign stg_set_buf = ld_wr_buf;

  // Q/DO READY
  // Beat 0 waits for its stager buffer, and the first beat of every group of four for the
  // words of the previous group. As for K and V, s_qd_tvalid only selects among the terms.
  logic [12:0] qd_block_plus;
  logic        qd_ready_stay;
  logic        qd_ready_step;
  logic        qd_ready_wrap;
  logic        qd_ready_next;

  assign qd_block_plus = qd_block + 13'd1;

  assign qd_ready_stay = (qd_block < pass_nqb)
                       & ~((qd_beat == 9'd0) & stg_complete[qd_block[0]])
                       & ~((qd_beat[1:0] == 2'd0) & (qd_pending_drain != 2'b00));
  assign qd_ready_step = (qd_block < pass_nqb)
                       & ~((qd_beat[1:0] == 2'd3) & (~qd_beat[8] | (qd_pending_drain != 2'b00)));
  assign qd_ready_wrap = (qd_block_plus < pass_nqb) & ~stg_complete[qd_block_plus[0]]
                       & (qd_pending_drain == 2'b00);

  assign qd_ready_next = pass_running & ~pass_start
                       & (~qd_transfer ? qd_ready_stay
                          : (qd_packet_end ? qd_ready_wrap : qd_ready_step));

  logic qd_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      qd_ready <= 1'b0;
    end else begin
      qd_ready <= qd_ready_next;
    end
  end

  assign s_qd_tready = qd_ready & ~reset;

endmodule
