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

  localparam logic [1:0] FREE     = 2'd0;
  localparam logic [1:0] SEEDING  = 2'd1;
  localparam logic [1:0] SEEDED   = 2'd2;
  localparam logic [1:0] RETIRING = 2'd3;

  // BANKS
  logic [3:0]         bank_seed_done;
  logic [3:0]         bank_read_valid;
  logic [3:0]         bank_read_done;
  logic [3:0]         bank_data_valid;
  logic [3:0][255:0]  bank_data;
  logic [3:0]         bank_retire_written;
  logic [3:0][2:0]    bank_retire_slot;

  logic               request_valid;
  logic [1:0]         request_bank;
  logic               request_is_dv;
  logic [7:0]         request_addr;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_read_valid[b] = request_valid & (request_bank == b);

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
      .seed_valid      (seed_valid & (seed_bank == b)),
      .seed_is_dv      (seed_is_dv),
      .seed_addr       (seed_addr),
      .seed_data       (seed_data),
      .seed_done       (bank_seed_done[b]),
      .read_valid      (bank_read_valid[b]),
      .read_is_dv      (request_is_dv),
      .read_addr       (request_addr),
      .read_done       (bank_read_done[b]),
      .read_data_valid (bank_data_valid[b]),
      .read_data       (bank_data[b]),
      .retire_written  (bank_retire_written[b]),
      .retire_slot     (bank_retire_slot[b])
    );
  end

  assign seed_done = |bank_seed_done;

  // SLOT STATES
  logic [1:0] slot_state  [8];
  logic [3:0] slot_banks  [8];             // banks that have written the retire-marked row 15
  logic       arrival_last;
  logic [2:0] flight_slot;
  logic [2:0] seed_slot;

  assign seed_slot = seed_addr[7:5];

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic [3:0] banks_next;

    for (genvar b = 0; b < 4; b++) begin : g_mark
      assign banks_next[b] = slot_banks[s][b]
                           | (bank_retire_written[b] & (bank_retire_slot[b] == s));
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_state[s] <= FREE;
        slot_banks[s] <= 4'd0;
      end else begin
        slot_banks[s] <= (banks_next == 4'hF) ? 4'd0 : banks_next;
        if (banks_next == 4'hF) begin
          slot_state[s] <= RETIRING;
        end else if (arrival_last & (flight_slot == s)) begin
          slot_state[s] <= FREE;
        end else if (seed_done & (seed_slot == s)) begin
          if (seed_last) begin
            slot_state[s] <= SEEDED;
          end else if (seed_first) begin
            slot_state[s] <= SEEDING;
          end
        end
      end
    end

    assign psum_seeded[s] = (slot_state[s] == SEEDED);
    assign psum_free[s]   = (slot_state[s] == FREE);
  end

  // RETIRE REQUESTS
  // One word is requested at a time, and the next only after the bank has taken the last.
  // Taken reads are therefore at least two cycles apart, which keeps the half A words, one
  // register later than half B, in order at the output.
  logic [12:0] retire_block;
  logic [7:0]  retire_word;              // dV, row, bank, tile bit
  logic [2:0]  retire_slot;
  logic        request_last;
  logic        request_taken;
  logic        request_free;
  logic        request_issue;
  logic        flight_last;

  assign retire_slot   = retire_block[2:0];
  assign request_taken = |bank_read_done;
  assign request_free  = ~request_valid | request_taken;
  assign request_issue = request_free & ret_space & (slot_state[retire_slot] == RETIRING);

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      retire_block  <= 13'd0;
      retire_word   <= 8'd0;
      ret_reserve   <= 1'b0;
      flight_last   <= 1'b0;
    end else begin
      request_valid <= (request_valid & ~request_taken) | request_issue;
      ret_reserve   <= request_issue;
      if (pass_start) begin
        retire_block <= 13'd0;
        retire_word  <= 8'd0;
      end else if (request_issue) begin
        retire_word <= retire_word + 8'd1;
        if (retire_word == 8'hFF) begin
          retire_block <= retire_block + 13'd1;
        end
      end
      if (request_taken & request_last) begin
        flight_last <= 1'b1;
      end else if (ret_word_valid) begin
        flight_last <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_issue) begin
      request_bank  <= retire_word[2:1];
      request_is_dv <= retire_word[7];
      request_addr  <= {retire_slot, retire_word[6:3], retire_word[0]};
      request_last  <= (retire_word == 8'hFF);
    end
    if (request_taken) begin
      flight_slot <= request_addr[7:5];
    end
  end

  // RETIRE DATA
  // Half A's banks sit at the far end of the north arm, so their words take one register
  // on the way to the output.
  logic         half_a_valid;
  logic [255:0] half_a_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      half_a_valid <= 1'b0;
    end else begin
      half_a_valid <= bank_data_valid[0] | bank_data_valid[1];
    end
  end

  logic half_a_clk;

  atb_clock_gate u_half_a_gate (
    .clk         (clk),
    .enable      (bank_data_valid[0] | bank_data_valid[1] | reset),
    .test_enable (scan_en),
    .gated_clk   (half_a_clk)
  );

  always_ff @(posedge half_a_clk) begin
    half_a_data <= bank_data_valid[1] ? bank_data[1] : bank_data[0];
  end

  assign ret_word_valid = half_a_valid | bank_data_valid[2] | bank_data_valid[3];
  assign ret_word_last  = flight_last;
  assign arrival_last   = ret_word_valid & flight_last;

  always_comb begin
    if (half_a_valid) begin
      ret_word_data = half_a_data;
    end else if (bank_data_valid[3]) begin
      ret_word_data = bank_data[3];
    end else begin
      ret_word_data = bank_data[2];
    end
  end

  // PASS COMPLETION
  // The count has already moved past the block when its last word arrives.
  logic zero_check;

  always_ff @(posedge clk) begin
    if (reset) begin
      zero_check   <= 1'b0;
      pass_retired <= 1'b0;
    end else begin
      zero_check   <= pass_start;
      pass_retired <= (zero_check & (pass_nkb == 13'd0))
                    | (arrival_last & (retire_block == pass_nkb));
    end
  end

endmodule
