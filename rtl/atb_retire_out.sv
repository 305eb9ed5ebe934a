// Retire stream output: an eight-entry skid buffer behind an output register at the pins.
module atb_retire_out (
  input  logic         clk,
  input  logic         rst_core_n,          // the port, not yet synchronized
  input  logic         scan_mode,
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

  // STALL AND COUNTERS
  output logic         out_blocked,
  output logic         retire_wait          // the pins' wait of two cycles back
);

  // LOCAL RESET
  // The core reset synchronizer sits at the west edge, a cycle of wire away. This one takes
  // the port's reset itself, so the reset that forces tvalid low comes from beside the pins.
  logic retire_rst_n;
  logic retire_reset;

  atb_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (retire_rst_n)
  );

  assign retire_reset = ~retire_rst_n;

  // ENTRIES
  // Words are requested up to 7 cycles before they arrive, and their entries are reserved
  // then, so four words of room keep the readout near one beat a cycle.
  logic [127:0] entry_data [8];
  logic [7:0]   entry_last;
  logic [1:0]   write_pair;               // entries 2k and 2k+1
  logic [2:0]   read_pointer;
  logic [3:0]   count;
  logic [3:0]   credits;                  // entries neither filled nor reserved
  logic         filled;                   // count is not zero
  logic         pop;                      // the head entry moves to the output register
  logic [3:0]   count_next;
  logic [3:0]   credits_next;
  logic         out_valid;

  assign pop          = filled & (~out_valid | m_ret_tready);
  assign count_next   = count + (word_valid ? 4'd2 : 4'd0) - {3'd0, pop};
  assign credits_next = credits - (word_reserve ? 4'd2 : 4'd0) + {3'd0, pop};

  always_ff @(posedge clk) begin
    if (retire_reset) begin
      write_pair   <= 2'd0;
      read_pointer <= 3'd0;
      count        <= 4'd0;
      credits      <= 4'd8;
      filled       <= 1'b0;
      word_space   <= 1'b1;
      out_valid    <= 1'b0;
    end else begin
      if (word_valid) begin
        write_pair <= write_pair + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count      <= count_next;
      credits    <= credits_next;
      filled     <= (count_next != 4'd0);
      word_space <= (credits_next >= 4'd2);
      out_valid  <= pop | (out_valid & ~m_ret_tready);
    end
  end

  // The low half of a word is the earlier beat.
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic         pair_clk;
    logic [127:0] early_beat;
    logic [127:0] late_beat;

    atb_clock_gate u_gate (
      .clk         (clk),
      .enable      ((word_valid & (write_pair == pair)) | retire_reset),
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
    if (retire_reset) begin
      entry_last <= 8'd0;
    end else if (word_valid) begin
      entry_last[{write_pair, 1'b0}] <= 1'b0;
      entry_last[{write_pair, 1'b1}] <= word_last;
    end
  end

  // OUTPUT REGISTER
  // The stream pins come straight from these registers.
  logic         out_clk;
  logic [127:0] out_data;
  logic         out_last;

  atb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pop | retire_reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= entry_data[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (retire_reset) begin
      out_last <= 1'b0;
    end else if (pop) begin
      out_last <= entry_last[read_pointer];
    end
  end

  // The core reset asserts without waiting for a clock edge, so it also gates tvalid directly.
  assign m_ret_tvalid = out_valid & retire_rst_n;
  assign m_ret_tdata  = out_data;
  assign m_ret_tlast  = out_last;

  // READY REGISTER
  // The registered ready feeds the stall only. Transfers use the pin in the same cycle.
  logic ready_q;

  always_ff @(posedge clk) begin
    if (retire_reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= m_ret_tready;
    end
  end

  assign out_blocked = out_valid & ~ready_q;

  // RETIRE WAIT
  // The stall's out_blocked also reads 1 in the cycle in which a beat appears and transfers at
  // once after a cycle of ready low, so the counted wait is taken from a copy of out_valid of
  // the same cycle as ready_q. The bit crosses to the register block with no further register.
  logic out_valid_q;

  always_ff @(posedge clk) begin
    if (retire_reset) begin
      out_valid_q <= 1'b0;
      retire_wait <= 1'b0;
    end else begin
      out_valid_q <= out_valid;
      retire_wait <= out_valid_q & ~ready_q;
    end
  end

endmodule
