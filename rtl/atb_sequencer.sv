// Pair sequencer: pass setup, block-pair loop, store reads, tile markers and buffer checks.
module atb_sequencer #(
  parameter int ELEMS_PER_CYCLE = atb_pkg::ELEMS_PER_CYCLE,
  parameter int TAG_W           = 12
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             advance,
  input  logic             scan_en,

  // pass control
  input  logic             pass_start,
  input  logic [15:0]      pass_seq_len,
  input  logic [8:0]       pass_index,
  input  logic [15:0]      pass_window,
  input  logic             pass_retired,
  input  logic             retire_empty,
  output logic             pass_begin,
  output logic [12:0]      pass_nqb,
  output logic [12:0]      pass_nkb,
  output logic             pass_running,
  output logic             busy,
  output logic             pass_done,
  output logic             seq_wait,

  // buffer flags
  input  logic [1:0]       stg_complete,
  input  logic [7:0]       band_complete,
  input  logic [7:0]       psum_seeded,

  // stager reads, qualified by advance
  output logic             stg_rd_valid,
  output logic             stg_rd_is_do,
  output logic [5:0]       stg_rd_addr,
  output logic             stg_rd_upper,
  output logic             ld_sel_buf,
  output logic [3:0]       ld_sel_row,
  input  logic [31:0]      ld_l,
  input  logic [31:0]      ld_d,
  output logic             stg_release,
  output logic             stg_release_buf,

  // band store reads, qualified by advance
  output logic             band_rd_valid,
  output logic             band_rd_is_v,
  output logic [7:0]       band_rd_addr,
  output logic             band_release,
  output logic [2:0]       band_release_slot,

  // tile markers, one copy a half
  output logic [1:0]       ctl_valid,
  output logic [1:0][2:0]  ctl_beat,
  output logic [1:0]       ctl_row_first,
  output logic [7:0]       kv_load_k,
  output logic [7:0]       kv_load_v,

  // softmax-gradient unit
  output logic             sm_push,
  output logic [31:0]      sm_push_l,
  output logic [31:0]      sm_push_d,
  output logic             sm_push_masked,
  output logic [TAG_W-1:0] sm_push_tag,
  input  logic             pds_valid,
  input  logic [TAG_W-1:0] pds_tag,

  // partial-sum buffer
  output logic             flush_tgt_valid,
  output logic [2:0]       flush_tgt_slot,
  output logic [3:0]       flush_tgt_row,
  output logic             flush_tgt_retire,

  // exact-path count
  input  logic [7:0]       part_hold,
  output logic [3:0]       slow_slice_inc
);

  localparam int PAIR_CYCLES = 2 * atb_pkg::TILE_ELEMS / ELEMS_PER_CYCLE;
  localparam int BEAT_BITS   = $clog2(PAIR_CYCLES);
  localparam int LOAD_ROW    = 8;                 // query row whose beats load the next k and v row

  // Tag fields, carried through the softmax-gradient unit
  localparam int TAG_FIRST  = 0;
  localparam int TAG_LAST   = 1;
  localparam int TAG_SLOT   = 2;                  // 3 bits
  localparam int TAG_ROW    = 5;                  // 4 bits
  localparam int TAG_RETIRE = 9;
  localparam int TAG_QLAST  = 10;
  localparam int TAG_BUF    = 11;

  // PASS CONSTANTS
  // The values taken at START are registered first, and the block counts are formed from
  // them in the next cycle. The sums are split at bit 3 and bit 7, where 8p and 128p begin.
  logic [15:0] seq_len;
  logic [15:0] window;
  logic [8:0]  pass_p;
  logic [11:0] eight_p;
  logic [12:0] dmax;
  logic [11:0] last_block;                       // NB - 1

  logic start_clk;

  atb_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (pass_start | reset),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    seq_len <= pass_seq_len;
    window  <= pass_window;
    pass_p  <= pass_index;
    eight_p <= {pass_index, 3'd0};
  end

  logic [3:0] low_blocks;
  logic [9:0] high_blocks;
  logic       query_left;                        // N > 128p
  logic [9:0] window_passes;                     // (W + 14) / 128
  logic       has_work;

  assign low_blocks    = {1'b0, seq_len[6:4]} + {3'd0, |seq_len[3:0]};
  assign high_blocks   = {1'b0, seq_len[15:7]} - {1'b0, pass_p} + {9'd0, low_blocks[3]};
  assign query_left    = (seq_len[15:7] > pass_p) | ((seq_len[15:7] == pass_p) & (seq_len[6:0] != 7'd0));
  assign window_passes = {1'b0, window[15:7]} + {9'd0, window[6:0] >= 7'd114};
  assign has_work      = query_left & ({1'b0, pass_p} <= window_passes);

  // PASS STATE
  // The counts are formed in PASS_LOAD. The memory side sees the pass begin in the next cycle
  // (pass_begin), when they are loaded, and pass_running from the cycle after that.
  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_LOAD,
    PASS_BEGIN,
    PASS_SETUP,
    PASS_RUN
  } pass_state_t;

  typedef enum logic [1:0] {
    ISSUE_NONE,
    ISSUE_PRELOAD,
    ISSUE_PAIRS
  } issue_mode_t;

  pass_state_t pass_state;
  issue_mode_t mode;
  logic [3:0]  setup_count;
  logic        retired_seen;
  logic        promote;
  logic        issue_step;
  logic        setup_first;
  logic        setup_promote;
  logic        setup_end;
  logic        work;
  logic [12:0] work_blocks;

  assign setup_promote = (pass_state == PASS_SETUP) & (setup_count == 4'd4);
  assign setup_end     = (pass_state == PASS_SETUP) & (setup_count == 4'd8);

  // Formed every cycle from the constants, and first read in PASS_BEGIN
  always_ff @(posedge clk) begin
    work        <= has_work;
    work_blocks <= {high_blocks, low_blocks[2:0]};
    dmax        <= 13'((({1'b0, window} + 17'd14)) >> 4);
    last_block  <= 12'((seq_len - 16'd1) >> 4);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_nqb <= '0;
    end else if (pass_begin) begin
      pass_nqb <= work ? work_blocks : 13'd0;
    end
  end

  assign pass_nkb = pass_nqb;

  // The state's decodes that other units read are registers of their own
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_state   <= PASS_IDLE;
      setup_count  <= '0;
      setup_first  <= 1'b0;
      busy         <= 1'b0;
      pass_begin   <= 1'b0;
      pass_running <= 1'b0;
      pass_done    <= 1'b0;
    end else begin
      pass_done   <= 1'b0;
      pass_begin  <= 1'b0;
      setup_first <= pass_begin & work;
      case (pass_state)
        PASS_IDLE: begin
          if (pass_start) begin
            pass_state <= PASS_LOAD;
            busy       <= 1'b1;
          end
        end
        PASS_LOAD: begin
          pass_state <= PASS_BEGIN;
          pass_begin <= 1'b1;
        end
        PASS_BEGIN: begin
          pass_state   <= work ? PASS_SETUP : PASS_RUN;
          setup_count  <= '0;
          pass_running <= 1'b1;
        end
        PASS_SETUP: begin
          setup_count <= setup_count + 4'd1;
          if (setup_end) begin
            pass_state <= PASS_RUN;
          end
        end
        default: begin
          if ((mode == ISSUE_NONE) && retired_seen && retire_empty) begin
            pass_state   <= PASS_IDLE;
            busy         <= 1'b0;
            pass_running <= 1'b0;
            pass_done    <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset || pass_begin) begin
      retired_seen <= 1'b0;
    end else if (pass_retired) begin
      retired_seen <= 1'b1;
    end
  end

  // NEXT BLOCK PAIR
  // The block pair after the current one and its derived values, settled long before use:
  // every block pair lasts 256 pairs and the two register stages below settle in two cycles.
  logic [11:0] next_i;
  logic [11:0] next_j;
  logic        next_exists;

  logic [11:0]        info_distance;
  logic signed [17:0] info_query_room;           // N - 16i
  logic signed [17:0] info_key_room;             // N - 16j
  logic               info_last_i;
  logic signed [13:0] info_low_a;                // i + 1 - (8p + 7)
  logic signed [13:0] info_low_b;                // i + 1 - Dmax

  always_ff @(posedge clk) begin
    info_distance   <= next_i - next_j;
    info_query_room <= $signed({2'b00, seq_len}) - $signed({2'b00, next_i, 4'd0});
    info_key_room   <= $signed({2'b00, seq_len}) - $signed({2'b00, next_j, 4'd0});
    info_last_i     <= (next_i == last_block);
    info_low_a      <= $signed({2'b00, next_i}) - $signed({2'b00, eight_p}) - 14'sd6;
    info_low_b      <= $signed({2'b00, next_i}) + 14'sd1 - $signed({1'b0, dmax});
  end

  logic signed [17:0] window_room;               // W - 16 (i - j)

  assign window_room = $signed({2'b00, window}) - $signed({2'b00, info_distance, 4'd0});

  logic              next_diag;
  logic              next_newest;
  logic              next_retire;
  logic              next_last_i;
  logic [4:0]        next_query_limit;
  logic [4:0]        next_key_limit;
  logic signed [5:0] next_distance_limit;
  logic [11:0]       next_low_j;                 // oldest key block of query block i + 1

  always_ff @(posedge clk) begin
    next_diag   <= (info_distance == 12'd0);
    next_newest <= (info_distance == eight_p);
    next_retire <= info_last_i
                   | ({1'b0, info_distance} == {1'b0, eight_p} + 13'd7)
                   | ({1'b0, info_distance} == dmax);
    next_last_i <= info_last_i;

    if (info_query_room <= 18'sd0) begin
      next_query_limit <= 5'd0;
    end else if (info_query_room >= 18'sd16) begin
      next_query_limit <= 5'd16;
    end else begin
      next_query_limit <= info_query_room[4:0];
    end

    if (info_key_room <= 18'sd0) begin
      next_key_limit <= 5'd0;
    end else if (info_key_room >= 18'sd16) begin
      next_key_limit <= 5'd16;
    end else begin
      next_key_limit <= info_key_room[4:0];
    end

    if (window_room >= 18'sd16) begin
      next_distance_limit <= 6'sd16;
    end else if (window_room <= -18'sd16) begin
      next_distance_limit <= -6'sd16;
    end else begin
      next_distance_limit <= window_room[5:0];
    end

    if ((info_low_a <= 14'sd0) && (info_low_b <= 14'sd0)) begin
      next_low_j <= 12'd0;
    end else if (info_low_a >= info_low_b) begin
      next_low_j <= info_low_a[11:0];
    end else begin
      next_low_j <= info_low_b[11:0];
    end
  end

  // CURRENT BLOCK PAIR
  logic              current_buf;
  logic [2:0]        current_slot;
  logic              current_diag;
  logic              current_newest;
  logic              current_retire;
  logic [4:0]        current_query_limit;
  logic [4:0]        current_key_limit;
  logic signed [5:0] current_distance_limit;

  // One clock gate keeps the promote enable off the registers' data inputs
  logic block_clk;

  atb_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (setup_first | promote | reset),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (setup_first) begin
      next_i      <= eight_p;
      next_j      <= '0;
      next_exists <= 1'b1;
    end else begin
      current_buf            <= next_i[0];
      current_slot           <= next_j[2:0];
      current_diag           <= next_diag;
      current_newest         <= next_newest;
      current_retire         <= next_retire;
      current_query_limit    <= next_query_limit;
      current_key_limit      <= next_key_limit;
      current_distance_limit <= next_distance_limit;
      if (next_newest) begin
        next_i <= next_i + 12'd1;
        next_j <= next_low_j;
      end else begin
        next_j <= next_j + 12'd1;
      end
      next_exists <= ~(next_newest & next_last_i);
    end
  end

  // ISSUE POSITION
  // Beat, query row and key row of the next token to leave for the stores and the tiles
  logic [BEAT_BITS-1:0] beat;
  logic [3:0]           query_row;
  logic [3:0]           key_row;
  logic                 token_valid;
  logic                 token_pairs;
  logic                 beat_last;

  assign token_pairs = (mode == ISSUE_PAIRS);
  assign token_valid = (mode != ISSUE_NONE);
  assign beat_last   = (beat == BEAT_BITS'(PAIR_CYCLES - 1));
  assign issue_step  = advance & token_valid;
  assign promote     = setup_promote
                       | (issue_step & token_pairs & beat_last & (query_row == 4'd15)
                          & (key_row == 4'd15) & next_exists);

  always_ff @(posedge clk) begin
    if (reset) begin
      mode      <= ISSUE_NONE;
      beat      <= '0;
      query_row <= '0;
      key_row   <= '0;
    end else if (setup_end) begin
      mode      <= ISSUE_PRELOAD;
      beat      <= '0;
      query_row <= '0;
      key_row   <= '0;
    end else if (issue_step) begin
      if (mode == ISSUE_PRELOAD) begin
        beat <= beat + 1'b1;
        if (beat == BEAT_BITS'(3)) begin
          mode <= ISSUE_PAIRS;
          beat <= '0;
        end
      end else begin
        beat <= beat + 1'b1;
        if (beat_last) begin
          query_row <= query_row + 4'd1;
          if (query_row == 4'd15) begin
            key_row <= key_row + 4'd1;
            if ((key_row == 4'd15) && !next_exists) begin
              mode <= ISSUE_NONE;
            end
          end
        end
      end
    end
  end

  // TOKEN
  logic       token_is_do;
  logic       token_part;
  logic       token_upper;
  logic [5:0] token_stg_addr;

  if (BEAT_BITS == 2) begin : g_beat4
    assign token_part = beat[0];
    assign token_upper = 1'b0;
  end else begin : g_beat8
    assign token_part = beat[1];
    assign token_upper = beat[0];
  end

  assign token_is_do    = beat[BEAT_BITS-1];
  assign token_stg_addr = {current_buf, query_row, token_part};

  // k and v loads: the four beats of query row LOAD_ROW read the next key row, K then V, part
  // 0 then 1. The pass's first row is read ahead of the pairs.
  logic       token_kv;
  logic       token_kv_is_v;
  logic       token_kv_part;
  logic [2:0] token_kv_slot;
  logic [3:0] token_kv_row;
  logic       token_release;

  logic kv_beat;

  if (BEAT_BITS == 2) begin : g_kv4
    assign kv_beat = 1'b1;
  end else begin : g_kv8
    assign kv_beat = (beat[BEAT_BITS-1:2] == '0);
  end

  assign token_kv      = (mode == ISSUE_PRELOAD)
                         | (token_pairs & (query_row == 4'(LOAD_ROW)) & kv_beat
                            & ((key_row != 4'd15) | next_exists));
  assign token_kv_is_v = beat[1];
  assign token_kv_part = beat[0];
  assign token_kv_slot = (token_pairs & (key_row == 4'd15)) ? next_j[2:0] : current_slot;
  assign token_kv_row  = token_pairs ? key_row + 4'd1 : 4'd0;
  assign token_release = token_pairs & (query_row == 4'(LOAD_ROW)) & (beat == BEAT_BITS'(3))
                         & (key_row == 4'd14) & current_retire;

  // Pair mask: key after query, either token at or past N, or distance of W or more
  logic signed [5:0] row_distance;               // r - c
  logic              token_masked;

  assign row_distance = $signed({2'b00, query_row}) - $signed({2'b00, key_row});
  assign token_masked = (current_diag & (key_row > query_row))
                        | ({1'b0, query_row} >= current_query_limit)
                        | ({1'b0, key_row} >= current_key_limit)
                        | (row_distance >= current_distance_limit);

  logic [TAG_W-1:0] token_tag;

  always_comb begin
    token_tag                = '0;
    token_tag[TAG_FIRST]     = (query_row == 4'd0);
    token_tag[TAG_LAST]      = (query_row == 4'd15);
    token_tag[TAG_SLOT +: 3] = current_slot;
    token_tag[TAG_ROW +: 4]  = key_row;
    token_tag[TAG_RETIRE]    = current_retire;
    token_tag[TAG_QLAST]     = current_newest & (key_row == 4'd15) & (query_row == 4'd15);
    token_tag[TAG_BUF]       = current_buf;
  end

  // Flags the token needs: psum seeded [17:10], band complete [9:2], stager complete [1:0]
  logic [17:0] token_need;
  logic [17:0] flags;

  always_comb begin
    token_need = '0;
    if (token_pairs) begin
      token_need[5'(current_buf)] = 1'b1;
    end
    if (token_kv) begin
      token_need[2 + token_kv_slot] = 1'b1;
    end
    if (token_pairs & current_newest & (key_row == 4'd0) & (query_row == 4'd0)) begin
      token_need[10 + current_slot] = 1'b1;
    end
  end

  assign flags = {psum_seeded, band_complete, stg_complete};

  // PIPELINE REGISTERS
  // Every register below loads on each advancing edge, through one clock gate
  logic pipe_clk;

  atb_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Read stage: the store reads leave from these registers
  logic                 read_pair;
  logic [BEAT_BITS-1:0] read_beat;
  logic                 read_row_first;
  logic                 read_is_do;
  logic [5:0]           read_stg_addr;
  logic                 read_upper;
  logic                 read_kv;
  logic                 read_kv_is_v;
  logic                 read_kv_part;
  logic [7:0]           read_kv_addr;
  logic                 read_release;
  logic [2:0]           read_release_slot;
  logic                 read_push;
  logic                 read_masked;
  logic [TAG_W-1:0]     read_tag;
  logic [17:0]          read_need;

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      read_pair    <= 1'b0;
      read_kv      <= 1'b0;
      read_release <= 1'b0;
      read_push    <= 1'b0;
      read_need    <= '0;
    end else begin
      read_pair    <= token_pairs;
      read_kv      <= token_kv;
      read_release <= token_release;
      read_push    <= token_pairs & (beat == '0);
      read_need    <= token_need;
    end
  end

  always_ff @(posedge pipe_clk) begin
    read_beat         <= beat;
    read_row_first    <= (query_row == 4'd0) & (beat == '0);
    read_is_do        <= token_is_do;
    read_stg_addr     <= token_stg_addr;
    read_upper        <= token_upper;
    read_kv_is_v      <= token_kv_is_v;
    read_kv_part      <= token_kv_part;
    read_kv_addr      <= {token_kv_slot, token_kv_row, token_kv_part};
    read_release_slot <= current_slot;
    read_masked       <= token_masked;
    read_tag          <= token_tag;
  end

  assign stg_rd_valid  = advance & read_pair;
  assign stg_rd_is_do  = read_is_do;
  assign stg_rd_addr   = read_stg_addr;
  assign stg_rd_upper  = read_upper;
  assign band_rd_valid = advance & read_kv;
  assign band_rd_is_v  = read_kv_is_v;
  assign band_rd_addr  = read_kv_addr;
  assign ld_sel_buf    = read_stg_addr[5];
  assign ld_sel_row    = read_stg_addr[4:1];

  // Look-ahead check. A token waits in the read stage while any flag it needs is clear. The
  // token about to enter that stage is checked as well, because the stall acts one cycle
  // after seq_wait.
  assign seq_wait = |((token_need | read_need) & ~flags);

  always_ff @(posedge clk) begin
    if (reset) begin
      band_release <= 1'b0;
    end else begin
      band_release <= advance & read_release;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & read_release) begin
      band_release_slot <= read_release_slot;
    end
  end

  // Data stage: the stores' read data arrives while these registers hold the token
  logic                 data_pair;
  logic [BEAT_BITS-1:0] data_beat;
  logic                 data_row_first;
  logic                 data_kv;
  logic                 data_kv_is_v;
  logic                 data_kv_part;
  logic                 data_push;
  logic                 data_masked;
  logic [TAG_W-1:0]     data_tag;
  logic [31:0]          data_l;
  logic [31:0]          data_d;

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      data_pair <= 1'b0;
      data_kv   <= 1'b0;
      data_push <= 1'b0;
    end else begin
      data_pair <= read_pair;
      data_kv   <= read_kv;
      data_push <= read_push;
    end
  end

  always_ff @(posedge pipe_clk) begin
    data_beat      <= read_beat;
    data_row_first <= read_row_first;
    data_kv_is_v   <= read_kv_is_v;
    data_kv_part   <= read_kv_part;
    data_masked    <= read_masked;
    data_tag       <= read_tag;
    data_l         <= ld_l;
    data_d         <= ld_d;
  end

  // One push a pair, as its beat 0 leaves the data stage
  assign sm_push        = advance & data_push;
  assign sm_push_l      = data_l;
  assign sm_push_d      = data_d;
  assign sm_push_masked = data_masked;
  assign sm_push_tag    = data_tag;

  // Tile stage: these registers drive the tile pins, beside the beat and row registers. The
  // copies for the two halves are equal on purpose, and the attribute keeps them apart.
  for (genvar h = 0; h < 2; h++) begin : g_marker
    (* keep *) logic       marker_valid;
    (* keep *) logic [2:0] marker_beat;
    (* keep *) logic       marker_row_first;

    always_ff @(posedge pipe_clk) begin
      if (reset) begin
        marker_valid <= 1'b0;
      end else begin
        marker_valid <= data_pair;
      end
    end

    always_ff @(posedge pipe_clk) begin
      marker_beat      <= 3'(data_beat);
      marker_row_first <= data_row_first;
    end

    assign ctl_valid[h]     = marker_valid;
    assign ctl_beat[h]      = marker_beat;
    assign ctl_row_first[h] = marker_row_first;
  end

  // Row part 0 of a half feeds its tiles 0 and 1, part 1 its tiles 2 and 3
  for (genvar t = 0; t < 8; t++) begin : g_load
    (* keep *) logic load_k;
    (* keep *) logic load_v;

    always_ff @(posedge pipe_clk) begin
      if (reset) begin
        load_k <= 1'b0;
        load_v <= 1'b0;
      end else begin
        load_k <= data_kv & ~data_kv_is_v & (data_kv_part == t[1]);
        load_v <= data_kv & data_kv_is_v & (data_kv_part == t[1]);
      end
    end

    assign kv_load_k[t] = load_k;
    assign kv_load_v[t] = load_v;
  end

  // BROADCAST SIDE
  // A pair leaves the broadcast register on an advancing edge. Its last pair of a key row
  // names the row that every tile flushes next, and the last pair of a query block frees the
  // block's stager buffer.
  logic pds_leaves;

  assign pds_leaves = advance & pds_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_tgt_valid <= 1'b0;
      stg_release     <= 1'b0;
    end else begin
      flush_tgt_valid <= pds_leaves & pds_tag[TAG_LAST];
      stg_release     <= pds_leaves & pds_tag[TAG_QLAST];
    end
  end

  always_ff @(posedge clk) begin
    if (pds_leaves) begin
      flush_tgt_slot   <= pds_tag[TAG_SLOT +: 3];
      flush_tgt_row    <= pds_tag[TAG_ROW +: 4];
      flush_tgt_retire <= pds_tag[TAG_RETIRE];
      stg_release_buf  <= pds_tag[TAG_BUF];
    end
  end

  // SLOW SLICES
  logic [7:0] hold_seen;
  logic [7:0] hold_rise;
  logic [3:0] hold_count;

  assign hold_rise = part_hold & ~hold_seen;

  always_comb begin
    hold_count = '0;
    for (int t = 0; t < 8; t++) begin
      hold_count = hold_count + {3'd0, hold_rise[t]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_seen      <= '0;
      slow_slice_inc <= '0;
    end else begin
      hold_seen      <= part_hold;
      slow_slice_inc <= hold_count;
    end
  end

endmodule
