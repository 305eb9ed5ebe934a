// Register file on clk_core, with the core side of the register-port handshake.
module atb_regs (
  input  logic        clk,
  input  logic        rst_n,            // core reset: registers
  input  logic        hs_rst_n,         // core side of the handshake

  // handshake
  input  logic        req_toggle,       // from clk_csr
  input  logic        held_we,
  input  logic [5:0]  held_word,
  input  logic [31:0] held_wdata,
  output logic        ack_toggle,
  output logic [31:0] core_rdata,

  // pass control
  output logic        pass_start,
  output logic [15:0] pass_seq_len,
  output logic [8:0]  pass_index,
  output logic [15:0] pass_window,
  output logic [31:0] pass_scale,
  input  logic        busy,
  input  logic        pass_done,
  input  logic        err_kv_tlast,
  input  logic        err_qd_tlast,
  input  logic        stall,
  input  logic [3:0]  slow_slice_inc,
  input  logic        retire_wait
);

  import atb_pkg::*;

  localparam logic [31:0] BLOCK_ID = 32'h4154_4231;

  localparam logic [5:0] ADDR_ID           = 6'h00;
  localparam logic [5:0] ADDR_CTRL         = 6'h01;
  localparam logic [5:0] ADDR_STATUS       = 6'h02;
  localparam logic [5:0] ADDR_SEQ_LEN      = 6'h03;
  localparam logic [5:0] ADDR_PASS         = 6'h04;
  localparam logic [5:0] ADDR_WINDOW       = 6'h05;
  localparam logic [5:0] ADDR_SCALE        = 6'h06;
  localparam logic [5:0] ADDR_ERROR        = 6'h07;
  localparam logic [5:0] ADDR_CYCLES       = 6'h08;
  localparam logic [5:0] ADDR_STALLS       = 6'h09;
  localparam logic [5:0] ADDR_SLOW_SLICES  = 6'h0A;
  localparam logic [5:0] ADDR_RETIRE_WAITS = 6'h0B;

  logic        req_sync;
  logic        access;
  logic        write;
  logic        start_request;
  logic [15:0] seq_len;
  logic [8:0]  pass_reg;
  logic [15:0] window;
  logic [31:0] scale;
  logic        done;
  logic [2:0]  error;
  logic [31:0] cycles;
  logic [31:0] stalls;
  logic [31:0] slow_slices;
  logic [31:0] retire_waits;
  logic [31:0] read_value;

  // HANDSHAKE
  atb_sync u_req_sync (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_sync)
  );

  // No access while the handshake is held clear: the synchronizer may still show the old toggle
  assign access = hs_rst_n && (req_sync != ack_toggle);
  assign write  = access && held_we;

  always_ff @(posedge clk) begin
    if (!hs_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (access) begin
      ack_toggle <= req_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_rdata <= '0;
    end else if (access) begin
      core_rdata <= held_we ? 32'd0 : read_value;
    end
  end

  // READ MUX
  always_comb begin
    case (held_word)
      ADDR_ID:           read_value = BLOCK_ID;
      ADDR_STATUS:       read_value = {30'd0, done | pass_done, busy};
      ADDR_SEQ_LEN:      read_value = {16'd0, seq_len};
      ADDR_PASS:         read_value = {23'd0, pass_reg};
      ADDR_WINDOW:       read_value = {16'd0, window};
      ADDR_SCALE:        read_value = scale;
      ADDR_ERROR:        read_value = {29'd0, error};
      ADDR_CYCLES:       read_value = cycles;
      ADDR_STALLS:       read_value = stalls;
      ADDR_SLOW_SLICES:  read_value = slow_slices;
      ADDR_RETIRE_WAITS: read_value = retire_waits;
      default:           read_value = 32'd0;
    endcase
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_len  <= '0;
      pass_reg <= '0;
      window   <= 16'd128;
      scale    <= SCALE_RESET;
    end else if (write) begin
      if (held_word == ADDR_SEQ_LEN) seq_len  <= held_wdata[15:0];
      if (held_word == ADDR_PASS)    pass_reg <= held_wdata[8:0];
      if (held_word == ADDR_WINDOW)  window   <= held_wdata[15:0];
      if (held_word == ADDR_SCALE)   scale    <= held_wdata;
    end
  end

  // START
  assign start_request = write && (held_word == ADDR_CTRL) && held_wdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
    end else begin
      pass_start <= start_request && !busy;
    end
  end

  // Values of the running pass, taken at START
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_seq_len <= '0;
      pass_index   <= '0;
      pass_window  <= 16'd128;
      pass_scale   <= SCALE_RESET;
    end else if (start_request && !busy) begin
      pass_seq_len <= seq_len;
      pass_index   <= pass_reg;
      pass_window  <= window;
      pass_scale   <= scale;
    end
  end

  // STATUS AND ERRORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (start_request && !busy) begin
      done <= 1'b0;
    end else if (pass_done) begin
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      if (write && (held_word == ADDR_ERROR)) begin
        error <= error & ~held_wdata[2:0];
      end
      if (err_kv_tlast) error[0] <= 1'b1;
      if (err_qd_tlast) error[1] <= 1'b1;
      if (start_request && busy) error[2] <= 1'b1;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles      <= '0;
      stalls      <= '0;
      slow_slices <= '0;
    end else if (start_request && !busy) begin
      cycles      <= '0;
      stalls      <= '0;
      slow_slices <= '0;
    end else if (busy) begin
      if (cycles != 32'hFFFF_FFFF) begin
        cycles <= cycles + 32'd1;
      end
      if (stall && (stalls != 32'hFFFF_FFFF)) begin
        stalls <= stalls + 32'd1;
      end
      if ({28'd0, slow_slice_inc} > (32'hFFFF_FFFF - slow_slices)) begin
        slow_slices <= 32'hFFFF_FFFF;
      end else begin
        slow_slices <= slow_slices + {28'd0, slow_slice_inc};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_waits <= '0;
    end else if (start_request && !busy) begin
      retire_waits <= '0;
    end else if (busy && retire_wait && (retire_waits != 32'hFFFF_FFFF)) begin
      retire_waits <= retire_waits + 32'd1;
    end
  end

endmodule
