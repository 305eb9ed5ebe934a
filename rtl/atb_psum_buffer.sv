// Circular partial-sum buffer: four banks, slot states and the retire readout.
module atb_psum_buffer (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // PASS
  input  logic             pass_start,
  input  logic [12:0]      pass_nkb,
  output logic             pass_retired,

  // FLUSH TARGETS
  input  logic             flush_tgt_valid,
  input  logic [2:0]       flush_tgt_slot,
  input  logic [3:0]       flush_tgt_row,
  input  logic             flush_tgt_retire,

  // TILE FLUSH REGISTERS
  input  logic [7:0]       flush_valid,
  input  logic [7:0][31:0] flush_data,
  output logic [7:0]       flush_pop,

  // SLOT STATE
  output logic [7:0]       psum_seeded,
  output logic [7:0]       psum_free,

  // SEED WORDS
  input  logic             seed_valid,
  input  logic [1:0]       seed_bank,
  input  logic             seed_is_dv,
  input  logic [7:0]       seed_addr,           // slot, row, tile bit
  input  logic             seed_first,
  input  logic             seed_last,
  input  logic [255:0]     seed_data,
  output logic             seed_done,

  // RETIRE WORDS
  input  logic             ret_space,
  output logic             ret_reserve,
  output logic             ret_word_valid,
  output logic             ret_word_last,
  output logic [255:0]     ret_word_data
);

  // LOCAL RESET
  logic buffer_reset;

  always_ff @(posedge clk) begin
    buffer_reset <= reset;
  end

  // SEED REQUESTS FOR HALF B
  // Half B's banks sit at the east end, about 700 um from the stream input, so its seed
  // requests and words take a register on the way and the words a second one beside the
  // banks. A bank of half B sees a request from its second cycle, through a register that
  // drops in the cycle after seed_done. Its SRAM write, two cycles after the take, then reads
  // a copy of the word that is always in place.
  logic [3:2]   seed_b_valid;
  logic         seed_b_is_dv;
  logic [7:0]   seed_b_addr;
  logic         seed_b_middle_clk;
  logic         seed_b_clk;
  logic [255:0] seed_b_middle;
  logic [255:0] seed_b_data;

  always_ff @(posedge clk) begin
    if (buffer_reset) begin
      seed_b_valid <= '0;
    end else begin
      for (int b = 2; b < 4; b++) begin
        seed_b_valid[b] <= seed_valid & (seed_bank == b) & ~seed_done;
      end
    end
  end

  atb_clock_gate u_seed_b_middle_gate (
    .clk         (clk),
    .enable      ((seed_valid & seed_bank[1]) | buffer_reset),
    .test_enable (scan_en),
    .gated_clk   (seed_b_middle_clk)
  );

  always_ff @(posedge seed_b_middle_clk) begin
    seed_b_is_dv  <= seed_is_dv;
    seed_b_addr   <= seed_addr;
    seed_b_middle <= seed_data;
  end

  atb_clock_gate u_seed_b_gate (
    .clk         (clk),
    .enable      ((|seed_b_valid) | buffer_reset),
    .test_enable (scan_en),
    .gated_clk   (seed_b_clk)
  );

  always_ff @(posedge seed_b_clk) begin
    seed_b_data <= seed_b_middle;
  end

  // RETIRE REQUESTS
  // A word is requested every other cycle at most, in stream order. Every bank takes a
  // request in the cycle it arrives, so a word reaches the retire output a fixed time after
  // its request: 4 cycles from half B and 7 from half A, whose words take three registers
  // across the L. A half B word is therefore requested no sooner than 4 cycles after the last
  // half A word, so that it cannot overtake it. Requests take a register beside each half,
  // and the slot states arrive registered.
  logic [12:0] retire_block;
  logic [7:0]  retire_word;              // dV, row, bank, tile bit
  logic [2:0]  retire_slot;
  logic [7:0]  retire_slots;             // copy of the RETIRING slots
  logic        request_issue;
  logic        request_spaced;           // no request in the last cycle
  logic [2:0]  half_a_wait;              // cycles until a half B request may follow
  logic [3:0]  request_pulse;
  logic        request_is_dv;
  logic [7:0]  request_addr;
  logic [3:0]  last_pipe;                // the request of the block's last word, by cycle
  logic [1:0]  half_a_request_pulse;     // request stage beside half A
  logic        half_a_request_is_dv;
  logic [7:0]  half_a_request_addr;
  logic [1:0]  half_b_request_pulse;     // request stage beside half B
  logic        half_b_request_is_dv;
  logic [7:0]  half_b_request_addr;
  logic [7:0]  slot_retiring;

  logic [3:0]         bank_data_valid;
  logic [3:0][255:0]  bank_data;
  logic [3:0]         bank_seed_done;
  logic [3:0]         bank_retire_written;
  logic [3:0][2:0]    bank_retire_slot;

  assign retire_slot   = retire_block[2:0];
  assign request_issue = request_spaced & ret_space & retire_slots[retire_slot]
                       & (~retire_word[2] | (half_a_wait == 3'd0));

  always_ff @(posedge clk) begin
    if (buffer_reset) begin
      retire_slots   <= 8'd0;
      request_spaced <= 1'b1;
      half_a_wait    <= 3'd0;
      request_pulse  <= 4'd0;
      last_pipe      <= 4'd0;
      ret_reserve    <= 1'b0;
      retire_block   <= 13'd0;
      retire_word    <= 8'd0;
    end else begin
      retire_slots   <= slot_retiring;
      request_spaced <= ~request_issue;
      if (request_issue & ~retire_word[2]) begin
        half_a_wait <= 3'd3;
      end else if (half_a_wait != 3'd0) begin
        half_a_wait <= half_a_wait - 3'd1;
      end
      for (int b = 0; b < 4; b++) begin
        request_pulse[b] <= request_issue & (retire_word[2:1] == b);
      end
      last_pipe   <= {last_pipe[2:0], request_issue & (retire_word == 8'hFF)};
      ret_reserve <= request_issue;
      if (pass_start) begin
        retire_block <= 13'd0;
        retire_word  <= 8'd0;
      end else if (request_issue) begin
        retire_word <= retire_word + 8'd1;
        if (retire_word == 8'hFF) begin
          retire_block <= retire_block + 13'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_issue) begin
      request_is_dv <= retire_word[7];
      request_addr  <= {retire_slot, retire_word[6:3], retire_word[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_reset) begin
      half_a_request_pulse <= 2'd0;
      half_b_request_pulse <= 2'd0;
    end else begin
      half_a_request_pulse <= request_pulse[1:0];
      half_b_request_pulse <= request_pulse[3:2];
    end
  end

  always_ff @(posedge clk) begin
    if (|request_pulse[1:0]) begin
      half_a_request_is_dv <= request_is_dv;
      half_a_request_addr  <= request_addr;
    end
    if (|request_pulse[3:2]) begin
      half_b_request_is_dv <= request_is_dv;
      half_b_request_addr  <= request_addr;
    end
  end

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic         read_request;
    logic         read_is_dv;
    logic [7:0]   read_addr;
    logic         bank_seed_valid;
    logic         bank_seed_is_dv;
    logic [7:0]   bank_seed_addr;
    logic [255:0] bank_seed_data;

    if (b < 2) begin : g_half_a
      assign read_request    = half_a_request_pulse[b];
      assign read_is_dv      = half_a_request_is_dv;
      assign read_addr       = half_a_request_addr;
      assign bank_seed_valid = seed_valid & (seed_bank == b);
      assign bank_seed_is_dv = seed_is_dv;
      assign bank_seed_addr  = seed_addr;
      assign bank_seed_data  = seed_data;
    end else begin : g_half_b
      assign read_request    = half_b_request_pulse[b-2];
      assign read_is_dv      = half_b_request_is_dv;
      assign read_addr       = half_b_request_addr;
      assign bank_seed_valid = seed_b_valid[b];
      assign bank_seed_is_dv = seed_b_is_dv;
      assign bank_seed_addr  = seed_b_addr;
      assign bank_seed_data  = seed_b_data;
    end

    atb_psum_bank u_bank (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .tgt_valid       (flush_tgt_valid),
      .tgt_slot        (flush_tgt_slot),
      .tgt_row         (flush_tgt_row),
      .tgt_retire      (flush_tgt_retire),
      .flush_valid     (flush_valid[2*b +: 2]),
      .flush_data      (flush_data[2*b +: 2]),
      .flush_pop       (flush_pop[2*b +: 2]),
      .seed_valid      (bank_seed_valid),
      .seed_is_dv      (bank_seed_is_dv),
      .seed_addr       (bank_seed_addr),
      .seed_data       (bank_seed_data),
      .seed_done       (bank_seed_done[b]),
      .read_request    (read_request),
      .read_is_dv      (read_is_dv),
      .read_addr       (read_addr),
      .read_data_valid (bank_data_valid[b]),
      .read_data       (bank_data[b]),
      .retire_written  (bank_retire_written[b]),
      .retire_slot     (bank_retire_slot[b])
    );
  end

  assign seed_done = |bank_seed_done;

  // HALF A RETIRE DATA
  // Half A's banks sit at the far end of the north arm, about 900 um of wire from the retire
  // output. Their words take a register beside the banks and two on the way.
  logic         half_a_valid;
  logic         half_a_middle_valid;
  logic         half_a_late_valid;
  logic [255:0] half_a_data;
  logic [255:0] half_a_middle;
  logic [255:0] half_a_late;
  logic         half_a_clk;
  logic         half_a_middle_clk;
  logic         half_a_late_clk;

  always_ff @(posedge clk) begin
    if (buffer_reset) begin
      half_a_valid        <= 1'b0;
      half_a_middle_valid <= 1'b0;
      half_a_late_valid   <= 1'b0;
    end else begin
      half_a_valid        <= bank_data_valid[0] | bank_data_valid[1];
      half_a_middle_valid <= half_a_valid;
      half_a_late_valid   <= half_a_middle_valid;
    end
  end

  atb_clock_gate u_half_a_gate (
    .clk         (clk),
    .enable      (bank_data_valid[0] | bank_data_valid[1] | buffer_reset),
    .test_enable (scan_en),
    .gated_clk   (half_a_clk)
  );

  always_ff @(posedge half_a_clk) begin
    half_a_data <= bank_data_valid[1] ? bank_data[1] : bank_data[0];
  end

  atb_clock_gate u_half_a_middle_gate (
    .clk         (clk),
    .enable      (half_a_valid | buffer_reset),
    .test_enable (scan_en),
    .gated_clk   (half_a_middle_clk)
  );

  always_ff @(posedge half_a_middle_clk) begin
    half_a_middle <= half_a_data;
  end

  atb_clock_gate u_half_a_late_gate (
    .clk         (clk),
    .enable      (half_a_middle_valid | buffer_reset),
    .test_enable (scan_en),
    .gated_clk   (half_a_late_clk)
  );

  always_ff @(posedge half_a_late_clk) begin
    half_a_late <= half_a_middle;
  end

  // RETIRE DATA
  // The last word of a block (dV row 15 of tile 7) always comes from bank 3, 4 cycles after
  // its request.
  logic       arrival_last;
  logic [2:0] last_slot;

  always_ff @(posedge clk) begin
    if (request_issue & (retire_word == 8'hFF)) begin
      last_slot <= retire_slot;
    end
  end

  assign arrival_last   = last_pipe[3];
  assign ret_word_valid = half_a_late_valid | bank_data_valid[2] | bank_data_valid[3];
  assign ret_word_last  = arrival_last;

  always_comb begin
    if (half_a_late_valid) begin
      ret_word_data = half_a_late;
    end else if (bank_data_valid[3]) begin
      ret_word_data = bank_data[3];
    end else begin
      ret_word_data = bank_data[2];
    end
  end

  // PASS COMPLETION
  // The count has already moved past the block when its last word arrives.
  logic zero_check;
  logic blocks_finished;
  logic block_retired;
  logic [2:0] retired_slot;

  always_ff @(posedge clk) begin
    if (buffer_reset) begin
      zero_check      <= 1'b0;
      blocks_finished <= 1'b0;
      block_retired   <= 1'b0;
      pass_retired    <= 1'b0;
    end else begin
      zero_check      <= pass_start;
      blocks_finished <= (retire_block == pass_nkb);
      block_retired   <= arrival_last;
      pass_retired    <= (zero_check & (pass_nkb == 13'd0)) | (arrival_last & blocks_finished);
    end
  end

  always_ff @(posedge clk) begin
    retired_slot <= last_slot;
  end

  // SLOT STATES
  // Each slot is FREE, SEEDING, SEEDED or RETIRING, held one-hot so that psum_free and
  // psum_seeded leave straight from registers. This logic sits between the stream input and
  // the sequencer, and every event from the banks and the retire requests reaches it through
  // a register. The last seed word (383) is written by bank 3.
  logic [7:0] slot_free;
  logic [7:0] slot_seeding;
  logic [7:0] slot_seeded;
  logic [3:0] slot_banks [8];             // banks that have written the retire-marked row 15
  logic [3:0] retire_marks;
  logic [2:0] retire_mark_slot [4];
  logic       slot_retired;
  logic [2:0] slot_retired_slot;
  logic       seed_start;
  logic       seed_finish_done;
  logic       seed_finish_last;
  logic [2:0] seed_event_slot;

  always_ff @(posedge clk) begin
    if (buffer_reset) begin
      retire_marks     <= 4'd0;
      slot_retired     <= 1'b0;
      seed_start       <= 1'b0;
      seed_finish_done <= 1'b0;
    end else begin
      retire_marks     <= bank_retire_written;
      slot_retired     <= block_retired;
      seed_start       <= seed_valid & seed_first;
      seed_finish_done <= bank_seed_done[3];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      retire_mark_slot[b] <= bank_retire_slot[b];
    end
    slot_retired_slot <= retired_slot;
    seed_finish_last  <= seed_last;
    seed_event_slot   <= seed_addr[7:5];
  end

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic [3:0] banks_next;

    for (genvar b = 0; b < 4; b++) begin : g_mark
      assign banks_next[b] = slot_banks[s][b] | (retire_marks[b] & (retire_mark_slot[b] == s));
    end

    always_ff @(posedge clk) begin
      if (buffer_reset) begin
        slot_free[s]     <= 1'b1;
        slot_seeding[s]  <= 1'b0;
        slot_seeded[s]   <= 1'b0;
        slot_retiring[s] <= 1'b0;
        slot_banks[s]    <= 4'd0;
      end else begin
        slot_banks[s] <= (banks_next == 4'hF) ? 4'd0 : banks_next;
        if (banks_next == 4'hF) begin
          slot_free[s]     <= 1'b0;
          slot_seeding[s]  <= 1'b0;
          slot_seeded[s]   <= 1'b0;
          slot_retiring[s] <= 1'b1;
        end else if (slot_retired & (slot_retired_slot == s)) begin
          slot_free[s]     <= 1'b1;
          slot_seeding[s]  <= 1'b0;
          slot_seeded[s]   <= 1'b0;
          slot_retiring[s] <= 1'b0;
        end else if (seed_finish_done & seed_finish_last & (seed_event_slot == s)) begin
          slot_free[s]     <= 1'b0;
          slot_seeding[s]  <= 1'b0;
          slot_seeded[s]   <= 1'b1;
          slot_retiring[s] <= 1'b0;
        end else if (seed_start & (seed_event_slot == s)) begin
          slot_free[s]     <= 1'b0;
          slot_seeding[s]  <= 1'b1;
          slot_seeded[s]   <= 1'b0;
          slot_retiring[s] <= 1'b0;
        end
      end
    end
  end

  assign psum_seeded = slot_seeded;
  assign psum_free   = slot_free;

endmodule
