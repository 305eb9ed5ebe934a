// Retire stream output with a four-entry skid buffer at the pins.
module atb_retire_out (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // RETIRE WORDS
  input  logic         word_valid,
  input  logic         word_last,
  input  logic [255:0] word_data,
  input  logic         word_reserve,        // a word has been requested and will arrive
  output logic         word_space,          // room for one more word

  // STREAM
  output logic [127:0] m_ret_tdata,
  output logic         m_ret_tvalid,
  output logic         m_ret_tlast,
  input  logic         m_ret_tready,

  // STALL
  output logic         out_blocked
);

  // ENTRIES
  logic [127:0] entry_data [4];
  logic [3:0]   entry_last;
  logic         write_pair;               // entries 0 and 1, or 2 and 3
  logic [1:0]   read_pointer;
  logic [2:0]   count;
  logic [2:0]   credits;                  // entries neither filled nor reserved
  logic         transfer;
  logic [2:0]   count_next;
  logic         valid;

  assign transfer   = m_ret_tvalid & m_ret_tready;
  assign count_next = count + (word_valid ? 3'd2 : 3'd0) - {2'd0, transfer};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pair    <= 1'b0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      credits       <= 3'd4;
      valid         <= 1'b0;
    end else begin
      if (word_valid) begin
        write_pair <= ~write_pair;
      end
      if (transfer) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count        <= count_next;
      credits      <= credits - (word_reserve ? 3'd2 : 3'd0) + {2'd0, transfer};
      valid        <= (count_next != 3'd0);
    end
  end

  // The low half of a word is the earlier beat.
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic         pair_clk;
    logic [127:0] early_beat;
    logic [127:0] late_beat;

    atb_clock_gate u_gate (
      .clk         (clk),
      .enable      ((word_valid & (write_pair == pair)) | reset),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      early_beat <= word_data[127:0];
      late_beat  <= word_data[255:128];
    end

    assign entry_data[2*pair]   = early_beat;
    assign entry_data[2*pair+1] = late_beat;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_last <= 4'd0;
    end else if (word_valid) begin
      entry_last[{write_pair, 1'b0}] <= 1'b0;
      entry_last[{write_pair, 1'b1}] <= word_last;
    end
  end

  // The core reset asserts without waiting for a clock edge, so it also gates tvalid directly.
  assign m_ret_tvalid = valid & ~reset;
  assign word_space   = (credits >= 3'd2);
  assign m_ret_tdata  = entry_data[read_pointer];
  assign m_ret_tlast  = entry_last[read_pointer];

  // READY REGISTER
  // The registered ready feeds the stall only. Transfers use the pin in the same cycle.
  logic ready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= m_ret_tready;
    end
  end

  assign out_blocked = valid & ~ready_q;

endmodule
