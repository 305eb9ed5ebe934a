// Partial-sum bank holding the dK and dV words of two neighbouring tiles.
module atb_psum_bank (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // FLUSH TARGETS
  input  logic             tgt_valid,
  input  logic [2:0]       tgt_slot,
  input  logic [3:0]       tgt_row,
  input  logic             tgt_retire,

  // TILE FLUSH REGISTERS
  input  logic [1:0]       flush_valid,
  input  logic [1:0][31:0] flush_data,
  output logic [1:0]       flush_pop,

  // SEED WRITES
  input  logic             seed_valid,
  input  logic             seed_is_dv,
  input  logic [7:0]       seed_addr,           // slot, row, tile bit
  input  logic [255:0]     seed_data,
  output logic             seed_done,

  // RETIRE READS
  input  logic             read_request,        // one cycle, always taken at once
  input  logic             read_is_dv,
  input  logic [7:0]       read_addr,
  output logic             read_data_valid,
  output logic [255:0]     read_data,

  // RETIRE MARKER
  output logic             retire_written,
  output logic [2:0]       retire_slot
);

  localparam int IDLE    = 0;
  localparam int READ    = 1;
  localparam int CAPTURE = 2;
  localparam int LOADED  = 3;
  localparam int WRITE   = 4;

  // LOCAL RESET
  // The banks sit at the far ends of both arms, so each takes the core reset one cycle
  // late from a register of its own.
  logic bank_reset;

  always_ff @(posedge clk) begin
    bank_reset <= reset;
  end

  // TARGET INPUT
  logic       target_valid;
  logic [2:0] target_slot;
  logic [3:0] target_row;
  logic       target_retire;

  always_ff @(posedge clk) begin
    if (bank_reset) begin
      target_valid <= 1'b0;
    end else begin
      target_valid <= tgt_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tgt_valid) begin
      target_slot   <= tgt_slot;
      target_row    <= tgt_row;
      target_retire <= tgt_retire;
    end
  end

  // TARGET QUEUE
  // Targets come one per key row, at least 64 cycles apart, and a row takes about 40 cycles
  // here, so two entries never overflow.
  logic [1:0] queue_valid;
  logic [2:0] queue_slot   [2];
  logic [3:0] queue_row    [2];
  logic       queue_retire [2];
  logic       head_pop;
  logic       push_second;

  assign push_second = queue_valid[1] | (queue_valid[0] & ~head_pop);

  always_ff @(posedge clk) begin
    if (bank_reset) begin
      queue_valid <= 2'b00;
    end else begin
      queue_valid[0] <= (queue_valid[0] & ~head_pop) | queue_valid[1] | target_valid;
      queue_valid[1] <= (queue_valid[1] & ~head_pop) | (target_valid & push_second);
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      queue_slot[0]   <= queue_slot[1];
      queue_row[0]    <= queue_row[1];
      queue_retire[0] <= queue_retire[1];
    end
    if (target_valid & ~push_second) begin
      queue_slot[0]   <= target_slot;
      queue_row[0]    <= target_row;
      queue_retire[0] <= target_retire;
    end
    if (target_valid & push_second) begin
      queue_slot[1]   <= target_slot;
      queue_row[1]    <= target_row;
      queue_retire[1] <= target_retire;
    end
  end

  logic       head_valid;
  logic [2:0] head_slot;
  logic [3:0] head_row;
  logic       head_retire;

  assign head_valid  = queue_valid[0];
  assign head_slot   = queue_slot[0];
  assign head_row    = queue_row[0];
  assign head_retire = queue_retire[0];

  // WORD REGISTERS
  // Register 0 serves the dK SRAM and register 1 the dV SRAM. The jobs of a row run dK of
  // tile 0, dV of tile 0, dK of tile 1, dV of tile 1, so the two registers alternate and one
  // word is read while the other is being added. States are one-hot.
  logic [4:0]       word_state [2];
  logic [1:0]       words_read [2];        // jobs of the head row read into the register
  logic             word_tile  [2];        // tile bit of the job in the register
  logic [7:0][31:0] word       [2];
  logic [1:0]       flush_read_want;
  logic [1:0]       flush_write_want;
  logic [1:0]       flush_read;
  logic [1:0]       flush_write;
  logic [1:0]       write_pending;         // a write-back put off by a retire read
  logic [1:0]       retire_take;
  logic [255:0]     sram_rdata [2];
  logic [1:0][7:0]  result_hit;            // the sum on the adder output belongs here
  logic [31:0]      sum;

  for (genvar x = 0; x < 2; x++) begin : g_word
    logic [4:0] state_next;

    assign flush_read_want[x]  = head_valid & ~words_read[x][1]
                               & (word_state[x][IDLE] | word_state[x][WRITE]);
    assign flush_write_want[x] = result_hit[x][7] | write_pending[x];
    assign flush_read[x]       = flush_read_want[x] & ~retire_take[x];
    assign flush_write[x]      = flush_write_want[x] & ~retire_take[x];

    assign state_next[IDLE]    = (word_state[x][IDLE] | word_state[x][WRITE]) & ~flush_read[x];
    assign state_next[READ]    = flush_read[x];
    assign state_next[CAPTURE] = word_state[x][READ];
    assign state_next[LOADED]  = word_state[x][CAPTURE] | (word_state[x][LOADED] & ~flush_write[x]);
    assign state_next[WRITE]   = word_state[x][LOADED] & flush_write[x];

    always_ff @(posedge clk) begin
      if (bank_reset) begin
        word_state[x]    <= 5'b00001;
        words_read[x]    <= 2'd0;
        write_pending[x] <= 1'b0;
      end else begin
        word_state[x]    <= state_next;
        write_pending[x] <= flush_write_want[x] & retire_take[x];
        if (head_pop) begin
          words_read[x] <= 2'd0;
        end else if (flush_read[x]) begin
          words_read[x] <= words_read[x] + 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (flush_read[x]) begin
        word_tile[x] <= words_read[x][0];
      end
    end

    for (genvar e = 0; e < 8; e++) begin : g_element
      logic        element_write;
      logic        element_clk;
      logic [31:0] element;

      assign element_write = word_state[x][CAPTURE] | result_hit[x][e];

      atb_clock_gate u_gate (
        .clk         (clk),
        .enable      (element_write | bank_reset),
        .test_enable (scan_en),
        .gated_clk   (element_clk)
      );

      always_ff @(posedge element_clk) begin
        element <= word_state[x][CAPTURE] ? sram_rdata[x][32*e +: 32] : sum;
      end

      assign word[x][e] = element;
    end

  end

  // HEAD COMPLETION
  // Both registers idle with two jobs read means the tile 1 words have been written back.
  assign head_pop = head_valid
                  & words_read[0][1] & word_state[0][IDLE]
                  & words_read[1][1] & word_state[1][IDLE];

  always_ff @(posedge clk) begin
    if (bank_reset) begin
      retire_written <= 1'b0;
    end else begin
      retire_written <= head_pop & head_retire & (head_row == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    retire_slot <= head_slot;
  end

  // FLUSH POPS
  // A pop is decided one cycle ahead. The word must be captured by the pop cycle, so its
  // register is at least in CAPTURE when the pop is decided. flush_valid is taken a cycle
  // late from the tile pins, which is safe because a tile's register is not looked at again
  // until the next row, many cycles after its last pop.
  logic [1:0] flush_ready;
  logic [1:0] job;                         // tile bit, word register
  logic [2:0] pop_count;
  logic       pops_finished;
  logic       job_word;
  logic       job_tile;
  logic       pop_go;
  logic [1:0] pop_q;
  logic       pop_word;
  logic [2:0] pop_element;

  assign job_word = job[0];
  assign job_tile = job[1];
  assign pop_go   = head_valid & ~pops_finished & flush_ready[job_tile]
                  & (word_tile[job_word] == job_tile)
                  & (word_state[job_word][CAPTURE] | word_state[job_word][LOADED]);

  always_ff @(posedge clk) begin
    if (bank_reset) begin
      flush_ready   <= 2'b00;
      job           <= 2'd0;
      pop_count     <= 3'd0;
      pops_finished <= 1'b0;
      pop_q         <= 2'b00;
    end else begin
      flush_ready <= flush_valid;
      pop_q[0]    <= pop_go & ~job_tile;
      pop_q[1]    <= pop_go & job_tile;
      if (head_pop) begin
        pops_finished <= 1'b0;
      end else if (pop_go & (pop_count == 3'd7) & (job == 2'd3)) begin
        pops_finished <= 1'b1;
      end
      if (pop_go) begin
        pop_count <= pop_count + 3'd1;
        if (pop_count == 3'd7) begin
          job <= job + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop_go) begin
      pop_word    <= job_word;
      pop_element <= pop_count;
    end
  end

  assign flush_pop = pop_q;

  // ADD PIPELINE
  // The popped value and its partial are captured beside the word registers and the tile
  // pins, and copied into the operand registers beside the adder a cycle later, so the
  // adder's first stage starts from registers next to it. The write target of each sum is
  // decoded a stage ahead, so the SRAM arbitration and the element clock gates start from
  // registers too.
  logic        capture_valid;
  logic        capture_word;
  logic [2:0]  capture_element;
  logic [31:0] capture_part;
  logic [31:0] capture_flush;
  logic        issue_valid;
  logic        issue_word;
  logic [2:0]  issue_element;
  logic [31:0] operand_part;
  logic [31:0] operand_flush;
  logic        middle_valid;
  logic        middle_word;
  logic [2:0]  middle_element;

  always_ff @(posedge clk) begin
    if (bank_reset) begin
      capture_valid <= 1'b0;
      issue_valid   <= 1'b0;
      middle_valid  <= 1'b0;
      result_hit    <= '0;
    end else begin
      capture_valid <= |pop_q;
      issue_valid   <= capture_valid;
      middle_valid  <= issue_valid;
      for (int x = 0; x < 2; x++) begin
        for (int e = 0; e < 8; e++) begin
          result_hit[x][e] <= middle_valid & (middle_word == x) & (middle_element == e);
        end
      end
    end
  end

  logic capture_clk;
  logic operand_clk;

  atb_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      ((|pop_q) | bank_reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_word    <= pop_word;
    capture_element <= pop_element;
    capture_part    <= word[pop_word][pop_element];
    capture_flush   <= flush_data[pop_q[1]];
  end

  atb_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (capture_valid | bank_reset),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    issue_word    <= capture_word;
    issue_element <= capture_element;
    operand_part  <= capture_part;
    operand_flush <= capture_flush;
  end

  always_ff @(posedge clk) begin
    middle_word    <= issue_word;
    middle_element <= issue_element;
  end

  // The adder runs free. Its operands hold between issues and each sum is taken exactly two
  // cycles after its issue, so its stages need no enable, which keeps a multiplexer off the
  // first stage's path.
  atb_fp32_add #(
    .STAGES (2)
  ) u_add (
    .clk    (clk),
    .enable (1'b1),
    .a      (operand_part),
    .b      (operand_flush),
    .sum    (sum)
  );

  // SRAM ARBITRATION
  // A retire read is taken in the cycle it arrives, so its data reaches the retire output a
  // fixed time after the request and words from all four banks stay in order. Reads come at
  // most every other cycle, and a flush access that meets one waits a cycle, which the
  // read-modify-write absorbs. Seed writes come last. The seed requester holds valid until
  // it sees done, which is registered, so a request is not taken again in its done cycle.
  logic [1:0] seed_take;
  logic [1:0] sram_ce;
  logic [1:0] sram_we;
  logic [7:0] sram_addr [2];
  logic [1:0] sram_seed;

  for (genvar x = 0; x < 2; x++) begin : g_port
    logic flush_access;

    assign flush_access   = flush_read[x] | flush_write[x];
    assign retire_take[x] = read_request & (read_is_dv == x);
    assign seed_take[x]   = seed_valid & ~seed_done & (seed_is_dv == x) & ~retire_take[x]
                          & ~flush_read_want[x] & ~flush_write_want[x];

    always_ff @(posedge clk) begin
      if (bank_reset) begin
        sram_ce[x] <= 1'b0;
        sram_we[x] <= 1'b0;
      end else begin
        sram_ce[x] <= retire_take[x] | flush_access | seed_take[x];
        sram_we[x] <= flush_write[x] | seed_take[x];
      end
    end

    always_ff @(posedge clk) begin
      if (retire_take[x]) begin
        sram_addr[x] <= read_addr;
      end else if (flush_read[x]) begin
        sram_addr[x] <= {head_slot, head_row, words_read[x][0]};
      end else if (flush_write[x]) begin
        sram_addr[x] <= {head_slot, head_row, word_tile[x]};
      end else if (seed_take[x]) begin
        sram_addr[x] <= seed_addr;
      end
      sram_seed[x] <= seed_take[x];
    end

    atb_sram_256x256 u_sram (
      .clk   (clk),
      .ce    (sram_ce[x]),
      .we    (sram_we[x]),
      .addr  (sram_addr[x]),
      .wdata (sram_seed[x] ? seed_data : word[x]),
      .rdata (sram_rdata[x])
    );
  end

  // RETIRE READ DATA
  // The SRAM reads in the cycle after the request, and its data follows one cycle later.
  logic read_access;
  logic read_access_dv;
  logic read_data_dv;

  always_ff @(posedge clk) begin
    if (bank_reset) begin
      read_access     <= 1'b0;
      seed_done       <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_access     <= read_request;
      seed_done       <= |seed_take;
      read_data_valid <= read_access;
    end
  end

  always_ff @(posedge clk) begin
    read_access_dv <= read_request & read_is_dv;
    read_data_dv   <= read_access_dv;
  end

  assign read_data = read_data_dv ? sram_rdata[1] : sram_rdata[0];

endmodule
