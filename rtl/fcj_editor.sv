// Frame editor

module fcj_editor
  import fcj_pkg::*;
#(
  parameter int DELAY = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // parser stream
  input  logic             in_valid,
  input  pair_t            in_pair,
  input  logic [1:0]       in_sof,
  input  logic [1:0]       in_eof,
  input  logic [1:0]       in_rrdy,
  input  logic [3:0]       in_frame_id,

  // jam engine of this direction
  input  logic             dec_valid,
  input  logic [3:0]       dec_frame_id,
  input  logic [2:0]       dec_action,
  input  logic [7:0]       dec_param,
  input  logic [2:0]       dec_rewrite_word,
  input  logic [63:0]      dec_rewrite,
  input  logic             abts_valid,
  input  logic [5:0][31:0] abts_header,
  output logic             abts_ready,
  output logic             hold_room,

  // R_RDY removal for the jam engine of the other direction
  input  logic             rrdy_drop_req,
  output logic             rrdy_dropped,
  output logic             frame_sent,

  // transmit buffer
  output logic             tx_fill_two,
  input  logic             fill_two,
  input  logic             tx_ready,
  input  logic [5:0]       tx_free,
  output logic             tx_valid,
  output pair_t            tx_pair,

  // events
  output logic             ev_valid,
  output logic [7:0]       ev_code,
  output logic [47:0]      ev_data
);

  localparam int STAGE_BITS     = $clog2(DELAY + 1);
  localparam int SLIP_DEPTH     = 8;
  localparam int QUEUE_DEPTH    = 4;
  localparam int DATA_ROWS      = 224;
  localparam int ABTS_ROOM      = 8;
  localparam int TX_RESERVE     = 3;

  // a pair in the delay line
  typedef struct packed {
    logic       valid;
    pair_t      pair;
    logic [1:0] sof;
    logic [1:0] eof;
    logic [1:0] crc;
    logic [3:0] frame_id;
  } line_t;

  // a pair of the direct path
  typedef struct packed {
    pair_t      pair;
    logic [1:0] sof;
    logic [1:0] eof;
  } slip_t;

  // a pair as stored in the hold memory, one flag per word
  typedef struct packed {
    logic [1:0]  flag;
    logic [63:0] data;
  } stored_t;

  typedef struct packed {
    logic [3:0]  frame_id;
    logic [2:0]  action;
    logic [7:0]  param;
    logic [2:0]  rewrite_word;
    logic [63:0] rewrite;
  } decision_t;

  typedef enum logic [1:0] {
    MODE_DIRECT  = 2'd0,
    MODE_HOLDING = 2'd1,
    MODE_FIFO    = 2'd2
  } mode_t;

  typedef enum logic [2:0] {
    SOURCE_NONE = 3'd0,
    SOURCE_ABTS = 3'd1,
    SOURCE_SLIP = 3'd2,
    SOURCE_E1   = 3'd3,
    SOURCE_READ = 3'd4,
    SOURCE_WRITE = 3'd5
  } source_t;

  // stored byte 3 of a flagged word
  localparam logic [7:0] STORED_ERROR = 8'h00;
  localparam logic [7:0] STORED_EMPTY = 8'h01;
  localparam logic [7:0] STORED_SOF   = 8'h02;
  localparam logic [7:0] STORED_EOF   = 8'h03;

  // CRC-32 over words as XOR matrices. Each output bit is one balanced XOR of the inputs that reach
  // it; the bit-serial form synthesizes into XOR chains of about 30 levels.
  function automatic logic [32*96-1:0] pair_rows();
    logic [32*96-1:0] rows;
    logic [95:0]       unit;
    logic [31:0]       column;
    for (int j = 0; j < 96; j++) begin
      unit   = 96'd1 << j;
      column = crc32_word(crc32_word(unit[31:0], unit[63:32]), unit[95:64]);
      for (int i = 0; i < 32; i++)
        rows[96*i + j] = column[i];
    end
    return rows;
  endfunction

  localparam logic [32*96-1:0] PAIR_ROWS = pair_rows();

  // crc32_word(crc32_word(state, first), second)
  function automatic logic [31:0] crc_pair(input logic [31:0] state, input logic [31:0] first,
                                           input logic [31:0] second);
    logic [31:0] result;
    for (int i = 0; i < 32; i++)
      result[i] = ^({second, first, state} & PAIR_ROWS[96*i +: 96]);
    return result;
  endfunction

  function automatic logic [32*64-1:0] word_rows();
    logic [32*64-1:0] rows;
    logic [63:0]       unit;
    logic [31:0]       column;
    for (int j = 0; j < 64; j++) begin
      unit   = 64'd1 << j;
      column = crc32_word(unit[31:0], unit[63:32]);
      for (int i = 0; i < 32; i++)
        rows[64*i + j] = column[i];
    end
    return rows;
  endfunction

  localparam logic [32*64-1:0] WORD_ROWS = word_rows();

  // crc32_word(state, word)
  function automatic logic [31:0] crc_one(input logic [31:0] state, input logic [31:0] word);
    logic [31:0] result;
    for (int i = 0; i < 32; i++)
      result[i] = ^({word, state} & WORD_ROWS[64*i +: 64]);
    return result;
  endfunction

  function automatic logic [31:0] byte_swap(input logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  // Flag every word that is not plain data and keep its kind in byte 3
  function automatic logic [32:0] store_word(input logic [31:0] data, input logic [3:0] ctrl, input logic error,
                                             input logic valid, input logic sof, input logic eof);
    logic ordered;
    ordered = ctrl == CTRL_OS && data[31:24] == K28_5;
    if (!valid)
      return {1'b1, STORED_EMPTY, 24'h00_0000};
    else if (error || !(ctrl == 4'b0000 || ordered))
      return {1'b1, STORED_ERROR, data[23:0]};
    else if (ordered && sof)
      return {1'b1, STORED_SOF, data[23:0]};
    else if (ordered && eof)
      return {1'b1, STORED_EOF, data[23:0]};
    else if (ordered)
      return {1'b1, data};
    else
      return {1'b0, data};
  endfunction

  function automatic stored_t store_pair(input pair_t pair, input logic [1:0] sof, input logic [1:0] eof);
    logic [32:0] word0;
    logic [32:0] word1;
    word0 = store_word(pair.data[31:0], pair.ctrl[3:0], pair.error[0], pair.lane_valid[0], sof[0], eof[0]);
    word1 = store_word(pair.data[63:32], pair.ctrl[7:4], pair.error[1], pair.lane_valid[1], sof[1], eof[1]);
    return {word1[32], word0[32], word1[31:0], word0[31:0]};
  endfunction

  // Restore one stored word as {valid, error, sof, eof, ctrl, data}
  function automatic logic [39:0] load_word(input logic flag, input logic [31:0] word);
    if (!flag)
      return {4'b1000, 4'b0000, word};
    else if (word[31:24] == STORED_EMPTY)
      return {4'b0000, 4'b0000, 32'h0000_0000};
    else if (word[31:24] == STORED_ERROR)
      return {4'b1100, 4'b0000, word};
    else
      return {2'b10, word[31:24] == STORED_SOF, word[31:24] == STORED_EOF, CTRL_OS, K28_5, word[23:0]};
  endfunction

  function automatic slip_t load_pair(input stored_t entry);
    logic [39:0] word0;
    logic [39:0] word1;
    word0 = load_word(entry.flag[0], entry.data[31:0]);
    word1 = load_word(entry.flag[1], entry.data[63:32]);
    return {word1[39], word0[39], word1[38], word0[38], word1[35:32], word0[35:32], word1[31:0], word0[31:0],
            word1[37], word0[37], word1[36], word0[36]};
  endfunction

  // R_RDY removal at the input

  logic [1:0] drop_pending;
  logic [1:0] lane_rrdy;
  logic       drop_lane0;
  logic       drop_lane1;
  logic [1:0] kept;

  assign lane_rrdy  = {2{in_valid}} & in_pair.lane_valid & in_rrdy;
  assign drop_lane0 = drop_pending != 2'd0 && lane_rrdy[0];
  assign drop_lane1 = drop_pending != 2'd0 && !drop_lane0 && lane_rrdy[1];
  assign kept       = {2{in_valid}} & in_pair.lane_valid & ~{drop_lane1, drop_lane0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_pending <= '0;
      rrdy_dropped <= 1'b0;
    end else begin
      rrdy_dropped <= drop_lane0 || drop_lane1;
      if (rrdy_drop_req && !(drop_lane0 || drop_lane1) && drop_pending != 2'd3)
        drop_pending <= drop_pending + 2'd1;
      else if (!rrdy_drop_req && (drop_lane0 || drop_lane1))
        drop_pending <= drop_pending - 2'd1;
    end
  end

  // delay line

  line_t      entry_in;
  logic       eof_lane0;
  logic       eof_lane1;
  logic [1:0] data_lane;
  logic       last_data;
  logic       mark_back;

  assign eof_lane0 = kept[0] && in_eof[0];
  assign eof_lane1 = kept[1] && in_eof[1];

  // Only a data word can be a CRC word. In a runt or cut frame the word before the EOF
  // is the SOF, which must leave untouched.
  assign data_lane[0] = kept[0] && in_pair.ctrl[3:0] == 4'b0000;
  assign data_lane[1] = kept[1] && in_pair.ctrl[7:4] == 4'b0000;

  // The CRC word is the word before the EOF; when that word came in an earlier pair, mark it there
  assign mark_back = last_data && (eof_lane0 || (eof_lane1 && !kept[0]));

  always_comb begin
    entry_in.valid           = |kept;
    entry_in.pair            = in_pair;
    entry_in.pair.lane_valid = kept;
    entry_in.sof             = kept & in_sof;
    entry_in.eof             = {eof_lane1, eof_lane0};
    entry_in.crc             = {1'b0, eof_lane1 && data_lane[0]};
    entry_in.frame_id        = in_frame_id;
  end

  logic [STAGE_BITS-1:0] last_stage;
  logic                  last_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_stage <= STAGE_BITS'(DELAY);
      last_lane  <= 1'b0;
      last_data  <= 1'b0;
    end else if (entry_in.valid) begin
      last_stage <= '0;
      last_lane  <= kept[1];
      last_data  <= kept[1] ? data_lane[1] : data_lane[0];
    end else if (last_stage != STAGE_BITS'(DELAY)) begin
      last_stage <= last_stage + STAGE_BITS'(1);
    end
  end

  line_t [DELAY-1:0] line;
  logic  [DELAY-1:0] line_valid;
  logic              gclk_line;

  always_comb begin
    for (int k = 0; k < DELAY; k++)
      line_valid[k] = line[k].valid;
  end

  fcj_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (entry_in.valid || (|line_valid) || !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk_line)
  );

  // Shift the line; only the valid flags are reset
  for (genvar k = 0; k < DELAY; k++) begin : g_line
    line_t stage_next;

    if (k == 0) begin : g_first
      always_comb begin
        stage_next = entry_in;
        if (!rst_n)
          stage_next.valid = 1'b0;
      end
    end else begin : g_next
      always_comb begin
        stage_next = line[k - 1];
        if (mark_back && last_stage == STAGE_BITS'(k - 1))
          stage_next.crc = stage_next.crc | {last_lane, !last_lane};
        if (!rst_n)
          stage_next.valid = 1'b0;
      end
    end

    always_ff @(posedge gclk_line)
      line[k] <= stage_next;
  end

  // decisions

  line_t      out_line;
  logic       sof_here;
  decision_t  incoming;
  decision_t  [1:0] decisions;
  logic [1:0] decision_count;
  logic [3:0] passed_frame_id;
  logic [3:0] incoming_age;
  logic       incoming_late;
  logic       head_match;
  logic       bypass_match;
  logic       have_decision;
  decision_t  decision;
  logic       decision_pop;
  logic       decision_push;

  assign out_line = line[DELAY-1];
  assign sof_here = out_line.valid && (|out_line.sof);

  assign incoming.frame_id     = dec_frame_id;
  assign incoming.action       = dec_action;
  assign incoming.param        = dec_param;
  assign incoming.rewrite_word = dec_rewrite_word;
  assign incoming.rewrite      = dec_rewrite;

  // Drop a decision whose SOF has already passed, so that it never blocks the next frame's
  assign incoming_age  = passed_frame_id - dec_frame_id;
  assign incoming_late = !incoming_age[3];

  // Match the head by frame number; a younger head waits
  assign head_match    = decision_count != 2'd0 && decisions[0].frame_id == out_line.frame_id;
  assign bypass_match  = decision_count == 2'd0 && dec_valid && dec_frame_id == out_line.frame_id;
  assign have_decision = sof_here && (head_match || bypass_match);
  assign decision      = head_match ? decisions[0] : incoming;
  assign decision_pop  = sof_here && head_match;
  assign decision_push = dec_valid && !incoming_late && !(sof_here && bypass_match);

  // Keep the number of the last frame whose SOF passed. The parser numbers the first frame after
  // a reset 1, so the reset value 0 counts as passed.
  always_ff @(posedge clk) begin
    if (!rst_n)
      passed_frame_id <= 4'd0;
    else if (sof_here)
      passed_frame_id <= out_line.frame_id;
  end

  logic [1:0] decision_slot;

  assign decision_slot = decision_count - 2'(decision_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_count <= '0;
    end else begin
      if (decision_pop)
        decisions[0] <= decisions[1];
      if (decision_push && decision_slot != 2'd2)
        decisions[decision_slot[0]] <= incoming;
      decision_count <= decision_slot + 2'(decision_push && decision_slot != 2'd2);
    end
  end

  // decision stage: word positions, rewrite and hold tags

  mode_t       mode;
  logic        frame_active;
  logic [2:0]  frame_word;
  logic        frame_edit;
  logic        frame_hold;
  logic [2:0]  edit_word;
  logic [31:0] edit_mask;
  logic [31:0] edit_value;
  logic [7:0]  hold_param;
  logic        hold_reserved;

  logic        start_edit;
  logic        start_hold;

  assign start_edit = have_decision && decision.action == ACT_REWRITE && decision.rewrite_word < 3'd6;
  assign start_hold = have_decision && decision.action == ACT_REORDER && mode == MODE_DIRECT;

  logic        next_active;
  logic [2:0]  next_word;
  logic        next_edit;
  logic        next_hold;
  logic [2:0]  use_word;
  logic [31:0] use_mask;
  logic [31:0] use_value;
  pair_t       edited;
  logic [1:0]  line_lanes;
  logic [1:0]  line_sof;
  logic [1:0]  line_eof;
  logic [1:0]  line_crc;
  logic [1:0][31:0] line_words;
  logic [1:0][31:0] edited_words;
  logic [1:0][31:0] delta;
  logic [1:0]  covered;
  logic [1:0]  held;

  always_comb begin
    next_active  = frame_active;
    next_word    = frame_word;
    next_edit    = frame_edit;
    next_hold    = frame_hold;
    use_word     = edit_word;
    use_mask     = edit_mask;
    use_value    = edit_value;
    line_lanes   = out_line.pair.lane_valid;
    line_sof     = out_line.sof;
    line_eof     = out_line.eof;
    line_crc     = out_line.crc;
    line_words   = out_line.pair.data;
    edited_words = line_words;
    delta        = '0;
    covered      = '0;
    held         = '0;
    if (sof_here) begin
      use_word  = decision.rewrite_word;
      use_mask  = decision.rewrite[63:32];
      use_value = decision.rewrite[31:0];
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (out_line.valid && line_lanes[lane]) begin
        if (line_sof[lane]) begin
          next_active = 1'b1;
          next_word   = 3'd0;
          next_edit   = start_edit;
          next_hold   = start_hold;
        end else if (next_active && next_word != 3'd7) begin
          next_word = next_word + 3'd1;
        end
        if (next_active) begin
          held[lane]    = next_hold;
          covered[lane] = !line_sof[lane] && !line_eof[lane] && !line_crc[lane];
          // Header word i is frame word i + 1
          if (next_edit && next_word == use_word + 3'd1) begin
            edited_words[lane] = (line_words[lane] & ~use_mask) | (use_value & use_mask);
            delta[lane]        = line_words[lane] ^ edited_words[lane];
          end
        end
        if (line_eof[lane]) begin
          next_active = 1'b0;
          next_edit   = 1'b0;
          next_hold   = 1'b0;
        end
      end
    end
    edited      = out_line.pair;
    edited.data = edited_words;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_word   <= '0;
      frame_edit   <= 1'b0;
      frame_hold   <= 1'b0;
    end else begin
      frame_active <= next_active;
      frame_word   <= next_word;
      frame_edit   <= next_edit;
      frame_hold   <= next_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (sof_here) begin
      edit_word  <= use_word;
      edit_mask  <= use_mask;
      edit_value <= use_value;
    end
    if (start_hold)
      hold_param <= decision.param;
  end

  // Reserve the hold buffer from the REORDER decision until the frame is tagged
  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_reserved <= 1'b0;
    else if (decision_push && dec_action == ACT_REORDER)
      hold_reserved <= 1'b1;
    else if (decision_pop && decisions[0].action == ACT_REORDER)
      hold_reserved <= 1'b0;
  end

  // stage E1: CRC difference and regenerated CRC

  logic             e1_valid;
  pair_t            e1_pair;
  logic [1:0]       e1_sof;
  logic [1:0]       e1_eof;
  logic [1:0]       e1_crc;
  logic [1:0]       e1_covered;
  logic [1:0]       e1_held;
  logic [1:0][31:0] e1_delta;
  logic [31:0]      crc_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e1_held  <= '0;
    end else begin
      e1_valid <= out_line.valid;
      e1_held  <= held;
    end
  end

  always_ff @(posedge clk) begin
    e1_pair    <= edited;
    e1_sof     <= out_line.sof;
    e1_eof     <= out_line.eof;
    e1_crc     <= out_line.crc;
    e1_covered <= covered;
    e1_delta   <= delta;
  end

  // The sent CRC is the received one XOR the CRC of the change, so a bad CRC stays bad
  logic [31:0] crc_base;
  logic [31:0] crc_after0;
  logic [31:0] crc_next;
  pair_t       fixed;

  // Advance the state and the change apart, then select by lane; the CRC is linear
  logic [31:0] state_one;
  logic [31:0] state_two;
  logic [31:0] delta_lane0;
  logic [31:0] delta_lane1;
  logic [31:0] delta_both;
  logic [31:0] kept_state;

  assign state_one   = crc_one(crc_state, 32'h0000_0000);
  assign state_two   = crc_pair(crc_state, 32'h0000_0000, 32'h0000_0000);
  assign delta_lane0 = crc_one(32'h0000_0000, e1_delta[0]);
  assign delta_lane1 = crc_one(32'h0000_0000, e1_delta[1]);
  assign delta_both  = crc_pair(32'h0000_0000, e1_delta[0], e1_delta[1]);
  assign kept_state  = {32{!e1_sof[0]}};

  always_comb begin
    crc_base   = crc_state & kept_state;
    crc_after0 = e1_covered[0] ? (state_one & kept_state) ^ delta_lane0 : crc_base;
    case (e1_covered)
      2'b11:   crc_next = (state_two & kept_state) ^ delta_both;
      2'b01:   crc_next = (state_one & kept_state) ^ delta_lane0;
      2'b10:   crc_next = (state_one & kept_state) ^ delta_lane1;
      default: crc_next = crc_base;
    endcase
    if (e1_sof[1])
      crc_next = 32'h0000_0000;

    fixed = e1_pair;
    if (e1_crc[0])
      fixed.data[31:0] = e1_pair.data[31:0] ^ byte_swap(crc_base);
    if (e1_crc[1])
      fixed.data[63:32] = e1_pair.data[63:32] ^ byte_swap(crc_after0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      crc_state <= '0;
    else if (e1_valid)
      crc_state <= crc_next;
  end

  // routing: direct path or hold buffer

  logic        held_done;
  logic [7:0]  release_count;
  mode_t       route_mode;
  logic        route_done;
  logic [7:0]  route_count;
  logic [1:0]  to_fifo;
  logic [1:0]  to_direct;
  logic [1:0]  e1_lanes;

  assign e1_lanes = e1_pair.lane_valid;

  // The release compares of the two lanes use registered results (count equal to the
  // parameter, count plus one equal to it), so that the lane routing and the output
  // select do not wait for an 8-bit compare.
  logic        release_equal;
  logic        release_next_equal;
  logic        route_equal;
  logic [7:0]  hold_param_next;

  assign hold_param_next = start_hold ? decision.param : hold_param;

  always_comb begin
    route_mode  = mode;
    route_done  = held_done;
    route_count = release_count;
    route_equal = release_equal;
    to_fifo     = '0;
    to_direct   = '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (route_mode == MODE_HOLDING && route_done && route_equal)
        route_mode = MODE_FIFO;
      if (e1_valid && e1_lanes[lane]) begin
        if (e1_held[lane] && route_mode == MODE_DIRECT) begin
          route_mode  = MODE_HOLDING;
          route_done  = 1'b0;
          route_count = 8'd0;
          route_equal = hold_param == 8'd0;
        end
        to_fifo[lane]   = e1_held[lane] || route_mode == MODE_FIFO;
        to_direct[lane] = !to_fifo[lane];
        if (e1_held[lane] && e1_eof[lane]) begin
          route_done = 1'b1;
        end else if (to_direct[lane] && e1_eof[lane] && route_mode == MODE_HOLDING && route_done) begin
          route_count = route_count + 8'd1;
          route_equal = release_next_equal;
        end
      end
    end
    if (route_mode == MODE_HOLDING && route_done && route_count == hold_param)
      route_mode = MODE_FIFO;
  end

  slip_t direct_pair;
  logic  direct_any;
  slip_t fifo_slip;
  logic  fifo_any;

  always_comb begin
    direct_pair                 = '0;
    direct_pair.pair            = fixed;
    direct_pair.pair.lane_valid = to_direct;
    direct_pair.sof             = e1_sof & to_direct;
    direct_pair.eof             = e1_eof & to_direct;
    fifo_slip                   = '0;
    fifo_slip.pair              = fixed;
    fifo_slip.pair.lane_valid   = to_fifo;
    fifo_slip.sof               = e1_sof & to_fifo;
    fifo_slip.eof               = e1_eof & to_fifo;
  end

  assign direct_any = |to_direct;
  assign fifo_any   = |to_fifo;

  // slip queue of the direct path

  slip_t [SLIP_DEPTH-1:0] slip;
  logic [2:0]             slip_read;
  logic [2:0]             slip_write;
  logic [3:0]             slip_count;
  slip_t                  slip_head;
  logic                   slip_pop;
  logic                   slip_push;
  logic                   slip_overflow;

  assign slip_head = slip[slip_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slip_read  <= '0;
      slip_write <= '0;
      slip_count <= '0;
    end else begin
      if (slip_push)
        slip_write <= slip_write + 3'd1;
      if (slip_pop)
        slip_read <= slip_read + 3'd1;
      slip_count <= slip_count + 4'(slip_push) - 4'(slip_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (slip_push)
      slip[slip_write] <= direct_pair;
  end

  // hold buffer: write queue, memory and read queue

  stored_t [QUEUE_DEPTH-1:0] write_queue;
  logic [1:0]                write_read;
  logic [1:0]                write_write;
  logic [2:0]                write_count;
  logic                      write_push;
  logic                      write_bypass;
  logic                      write_overflow;

  stored_t [QUEUE_DEPTH-1:0] read_queue;
  logic [1:0]                read_read;
  logic [1:0]                read_write;
  logic [2:0]                read_count;
  logic                      read_pop;

  logic [2:0]  write_block;
  logic [4:0]  write_row;
  logic [2:0]  read_block;
  logic [4:0]  read_row;
  logic [7:0]  rows_used;
  logic [2:0]  flags_block;
  logic [31:0][1:0] write_flags_even;
  logic [31:0][1:0] write_flags_odd;
  logic        flag_pending;
  logic [31:0][1:0] read_flags_even;
  logic [31:0][1:0] read_flags_odd;
  logic        read_flags_valid;
  logic [2:0]  read_flags_block;
  logic        data_in_flight;
  logic        flags_in_flight;
  logic [3:0]  flight_flags;
  logic        phase;

  logic        flags_from_read;
  logic        flags_from_write;
  logic        want_write;
  logic        write_urgent;
  logic        want_data_write;
  logic        want_read;
  logic        do_write;
  logic        do_read;
  logic        do_flag_write;
  logic        do_data_write;
  logic        do_data_read;
  logic        do_flag_read;
  logic        fifo_empty;

  assign write_push      = fifo_any;
  assign write_overflow  = write_push && write_count == 3'(QUEUE_DEPTH) && !write_bypass && !do_data_write;
  assign flags_from_read  = read_flags_valid && read_flags_block == read_block;
  // The writer's block number alone does not give its round: its flags are the reader's only while the rows
  // in the buffer end inside the reader's block.
  assign flags_from_write = flags_block == read_block && 9'(rows_used) + 9'(read_row) <= 9'd32;
  assign want_data_write = write_count >= 3'd2 && !write_bypass && rows_used != 8'(DATA_ROWS);
  assign want_write      = flag_pending || want_data_write;
  assign want_read       = mode == MODE_FIFO && rows_used != 8'd0 && !flags_in_flight
                           && 4'(read_count) + (data_in_flight ? 4'd2 : 4'd0) <= 4'd2;

  // Share the two macros between one row write and one row read a cycle, alternating when both wait.
  // The write goes first while its queue holds 3 pairs or more, because the flag row after every 32nd
  // data row takes one of its turns, and at line rate the queue would then overflow.
  assign write_urgent  = write_count >= 3'd3;
  assign do_write      = want_write && (!want_read || !phase || write_urgent);
  assign do_read       = want_read && !do_write;
  assign do_flag_write = do_write && flag_pending;
  assign do_data_write = do_write && !flag_pending;
  assign do_data_read  = do_read && (flags_from_read || flags_from_write);
  assign do_flag_read  = do_read && !do_data_read;

  logic [7:0]  even_addr;
  logic [7:0]  odd_addr;
  logic [63:0] even_wdata;
  logic [63:0] odd_wdata;
  logic [63:0] even_rdata;
  logic [63:0] odd_rdata;
  logic        memory_ce;
  logic        memory_we;
  stored_t     write_first;
  stored_t     write_second;

  assign write_first  = write_queue[write_read];
  assign write_second = write_queue[write_read + 2'd1];

  always_comb begin
    memory_ce  = do_write || do_read;
    memory_we  = do_write;
    even_addr  = {write_block, write_row};
    even_wdata = write_first.data;
    odd_wdata  = write_second.data;
    if (do_flag_write) begin
      even_addr  = 8'(DATA_ROWS) + 8'(flags_block);
      even_wdata = write_flags_even;
      odd_wdata  = write_flags_odd;
    end else if (do_data_read) begin
      even_addr = {read_block, read_row};
    end else if (do_flag_read) begin
      even_addr = 8'(DATA_ROWS) + 8'(read_block);
    end
    odd_addr = even_addr;
  end

  fcj_sram_256x64 u_hold_even (
    .clk   (clk),
    .ce    (memory_ce),
    .we    (memory_we),
    .addr  (even_addr),
    .wdata (even_wdata),
    .rdata (even_rdata)
  );

  fcj_sram_256x64 u_hold_odd (
    .clk   (clk),
    .ce    (memory_ce),
    .we    (memory_we),
    .addr  (odd_addr),
    .wdata (odd_wdata),
    .rdata (odd_rdata)
  );

  logic [7:0] rows_next;
  logic [2:0] write_count_next;
  logic [2:0] read_count_next;

  assign rows_next        = rows_used + 8'(do_data_write) - 8'(do_data_read);
  assign write_count_next = write_count + 3'(write_push && !write_overflow) - 3'(write_bypass) - (do_data_write ? 3'd2 : 3'd0);
  assign read_count_next  = read_count + (data_in_flight ? 3'd2 : 3'd0) - 3'(read_pop);
  assign fifo_empty       = mode == MODE_FIFO && rows_next == 8'd0 && write_count_next == 3'd0
                            && read_count_next == 3'd0 && !do_data_read && slip_count == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_read       <= '0;
      write_write      <= '0;
      write_count      <= '0;
      read_read        <= '0;
      read_write       <= '0;
      read_count       <= '0;
      write_block      <= '0;
      write_row        <= '0;
      read_block       <= '0;
      read_row         <= '0;
      rows_used        <= '0;
      flags_block      <= '0;
      flag_pending     <= 1'b0;
      read_flags_valid <= 1'b0;
      read_flags_block <= '0;
      data_in_flight   <= 1'b0;
      flags_in_flight  <= 1'b0;
      phase            <= 1'b0;
    end else begin
      phase <= !phase;

      // write queue
      if (write_push && !write_overflow)
        write_write <= write_write + 2'd1;
      if (write_bypass)
        write_read <= write_read + 2'd1;
      else if (do_data_write)
        write_read <= write_read + 2'd2;
      write_count <= write_count_next;

      // Write a data row, and the flag row after the last row of a block
      if (do_data_write) begin
        flags_block <= write_block;
        write_row   <= write_row + 5'd1;
        if (write_row == 5'd31) begin
          flag_pending <= 1'b1;
          write_block  <= (write_block == 3'd6) ? 3'd0 : write_block + 3'd1;
        end
      end
      if (do_flag_write) begin
        flag_pending <= 1'b0;
        if (read_block == flags_block) begin
          read_flags_valid <= 1'b1;
          read_flags_block <= flags_block;
        end
      end

      // Read a data row, or first the flag row of its block
      data_in_flight  <= do_data_read;
      flags_in_flight <= do_flag_read;
      // The read-side flag copy belongs to the block being read: it is dropped when the reader leaves that
      // block, so that it is never taken for the same block's rows of a later round.
      if (do_data_read) begin
        read_row <= read_row + 5'd1;
        if (read_row == 5'd31) begin
          read_block       <= (read_block == 3'd6) ? 3'd0 : read_block + 3'd1;
          read_flags_valid <= 1'b0;
        end
      end
      if (flags_in_flight) begin
        read_flags_valid <= 1'b1;
        read_flags_block <= read_block;
      end
      rows_used <= rows_next;

      // read queue
      if (data_in_flight)
        read_write <= read_write + 2'd2;
      if (read_pop)
        read_read <= read_read + 2'd1;
      read_count <= read_count_next;

      // Start again at address 0 once the buffer has drained
      if (fifo_empty) begin
        write_block      <= '0;
        write_row        <= '0;
        read_block       <= '0;
        read_row         <= '0;
        flags_block      <= '0;
        flag_pending     <= 1'b0;
        read_flags_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_push && !write_overflow)
      write_queue[write_write] <= store_pair(fifo_slip.pair, fifo_slip.sof, fifo_slip.eof);
    if (do_data_write) begin
      write_flags_even[write_row] <= write_first.flag;
      write_flags_odd[write_row]  <= write_second.flag;
    end
    if (do_flag_write && read_block == flags_block) begin
      read_flags_even <= write_flags_even;
      read_flags_odd  <= write_flags_odd;
    end
    if (flags_in_flight) begin
      read_flags_even <= even_rdata;
      read_flags_odd  <= odd_rdata;
    end
    if (do_data_read) begin
      if (flags_from_read)
        flight_flags <= {read_flags_odd[read_row], read_flags_even[read_row]};
      else
        flight_flags <= {write_flags_odd[read_row], write_flags_even[read_row]};
    end
    if (data_in_flight) begin
      read_queue[read_write]        <= {flight_flags[1:0], even_rdata};
      read_queue[read_write + 2'd1] <= {flight_flags[3:2], odd_rdata};
    end
  end

  // ABTS frame

  logic [2:0]  abts_phase;
  logic [1:0]  abts_step;
  logic        abts_crc_done;
  logic [31:0] abts_crc;
  logic        abts_start;
  logic        abts_continue;
  slip_t       abts_pair;

  // Compute the CRC over the six header words, two a cycle, while the ABTS waits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abts_step     <= '0;
      abts_crc_done <= 1'b0;
      abts_crc      <= '0;
    end else if (abts_ready) begin
      abts_step     <= '0;
      abts_crc_done <= 1'b0;
    end else if (abts_valid && !abts_crc_done && abts_phase == 3'd0) begin
      abts_crc  <= crc_pair(abts_step == 2'd0 ? 32'hFFFF_FFFF : abts_crc,
                            abts_header[2*abts_step], abts_header[2*abts_step + 1]);
      abts_step <= abts_step + 2'd1;
      if (abts_step == 2'd2)
        abts_crc_done <= 1'b1;
    end
  end

  always_comb begin
    abts_pair                 = '0;
    abts_pair.pair.lane_valid = 2'b11;
    case (abts_phase)
      3'd0: begin
        abts_pair.pair.data      = {abts_header[0], OS_SOFI3};
        abts_pair.pair.ctrl[3:0] = CTRL_OS;
        abts_pair.sof[0]         = 1'b1;
      end
      3'd1: abts_pair.pair.data = {abts_header[2], abts_header[1]};
      3'd2: abts_pair.pair.data = {abts_header[4], abts_header[3]};
      3'd3: abts_pair.pair.data = {crc32_final(abts_crc), abts_header[5]};
      default: begin
        abts_pair.pair.data       = {32'h0000_0000, OS_EOFT};
        abts_pair.pair.ctrl[3:0]  = CTRL_OS;
        abts_pair.pair.lane_valid = 2'b01;
        abts_pair.eof[0]          = 1'b1;
      end
    endcase
  end

  // output to the transmit buffer

  logic    out_in_frame;
  logic    out_discard;
  logic    out_can;
  source_t source;
  slip_t   read_pair;
  slip_t   bypass_pair;
  slip_t   chosen;
  logic    fifo_direct_ok;
  logic    next_sof_near;

  assign out_can        = !tx_ready || tx_free >= 6'(TX_RESERVE);
  assign abts_continue  = abts_phase != 3'd0 && out_can;
  // Start an ABTS only where the next SOF is two cycles or more from the output, so that
  // it delays that frame by 3 cycles at most
  assign next_sof_near  = slip_count != 4'd0 || (direct_any && (|direct_pair.sof)) || (sof_here && mode != MODE_FIFO);
  assign abts_start     = abts_phase == 3'd0 && abts_valid && abts_crc_done && !abts_ready && !out_in_frame
                          && tx_ready && tx_free >= 6'(ABTS_ROOM) && !next_sof_near;
  assign fifo_direct_ok = rows_used == 8'd0 && !data_in_flight && read_count == 3'd0 && write_count != 3'd0;
  assign read_pair      = load_pair(read_queue[read_read]);
  assign bypass_pair    = load_pair(write_queue[write_read]);

  always_comb begin
    if (abts_continue || abts_start)
      source = SOURCE_ABTS;
    else if (!out_can)
      source = SOURCE_NONE;
    else if (slip_count != 4'd0)
      source = SOURCE_SLIP;
    else if (direct_any)
      source = SOURCE_E1;
    else if (mode == MODE_FIFO && read_count != 3'd0)
      source = SOURCE_READ;
    else if (mode == MODE_FIFO && fifo_direct_ok)
      source = SOURCE_WRITE;
    else
      source = SOURCE_NONE;
  end

  assign slip_pop      = source == SOURCE_SLIP;
  assign slip_push     = direct_any && source != SOURCE_E1 && !(slip_count == 4'(SLIP_DEPTH) && !slip_pop);
  assign slip_overflow = direct_any && source != SOURCE_E1 && slip_count == 4'(SLIP_DEPTH) && !slip_pop;
  assign read_pop      = source == SOURCE_READ;
  assign write_bypass  = source == SOURCE_WRITE;

  always_comb begin
    case (source)
      SOURCE_ABTS:  chosen = abts_pair;
      SOURCE_SLIP:  chosen = slip_head;
      SOURCE_E1:    chosen = direct_pair;
      SOURCE_READ:  chosen = read_pair;
      SOURCE_WRITE: chosen = bypass_pair;
      default:      chosen = '0;
    endcase
  end

  // A frame that meets the buffer not ready at its SOF is dropped whole, and one that
  // loses it midway is dropped to its EOF, so no frame tail is ever written
  logic       next_in_frame;
  logic       next_discard;
  logic [1:0] write_lane;
  logic [1:0] sent_lane;
  logic       frame_cut;
  logic [1:0] chosen_lanes;
  logic [1:0] chosen_sof;
  logic [1:0] chosen_eof;

  assign chosen_lanes = chosen.pair.lane_valid;
  assign chosen_sof   = chosen.sof;
  assign chosen_eof   = chosen.eof;

  always_comb begin
    next_in_frame = out_in_frame;
    next_discard  = out_discard;
    write_lane    = '0;
    sent_lane     = '0;
    frame_cut     = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      if (source != SOURCE_NONE && chosen_lanes[lane]) begin
        if (chosen_sof[lane]) begin
          next_in_frame = 1'b1;
          next_discard  = !tx_ready;
          frame_cut     = frame_cut || !tx_ready;
        end else if (next_in_frame && !tx_ready) begin
          next_discard = 1'b1;
        end
        write_lane[lane] = tx_ready && !(next_in_frame && next_discard);
        sent_lane[lane]  = write_lane[lane] && chosen_sof[lane];
        if (chosen_eof[lane]) begin
          next_in_frame = 1'b0;
          next_discard  = 1'b0;
        end
      end
    end
  end

  logic frame_sent_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_in_frame <= 1'b0;
      out_discard  <= 1'b0;
      tx_valid     <= 1'b0;
      frame_sent_q <= 1'b0;
      abts_phase   <= '0;
      abts_ready   <= 1'b0;
    end else begin
      out_in_frame <= next_in_frame;
      out_discard  <= next_discard;
      tx_valid     <= |write_lane;
      frame_sent_q <= |sent_lane;
      abts_ready   <= 1'b0;
      if (source == SOURCE_ABTS) begin
        abts_phase <= (abts_phase == 3'd4) ? 3'd0 : abts_phase + 3'd1;
        abts_ready <= abts_phase == 3'd4;
      end
    end
  end

  always_ff @(posedge clk) begin
    tx_pair            <= chosen.pair;
    tx_pair.lane_valid <= write_lane;
  end

  assign frame_sent = frame_sent_q && tx_ready;

  // hold state

  // register the release compares for the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_equal      <= hold_param_next == 8'd0;
      release_next_equal <= hold_param_next == 8'd1;
    end else begin
      release_equal      <= route_count == hold_param_next;
      release_next_equal <= route_count + 8'd1 == hold_param_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode          <= MODE_DIRECT;
      held_done     <= 1'b0;
      release_count <= '0;
      tx_fill_two   <= 1'b0;
    end else begin
      if (fifo_empty)
        mode <= MODE_DIRECT;
      else
        mode <= route_mode;
      held_done     <= route_done;
      release_count <= route_count;
      tx_fill_two   <= mode == MODE_FIFO || fill_two;
    end
  end

  assign hold_room = mode == MODE_DIRECT && !hold_reserved && !frame_hold && e1_held == 2'b00;

  // events

  logic overflow_pending;
  logic overflow_hold;
  logic cut_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_pending <= 1'b0;
      overflow_hold    <= 1'b0;
      cut_pending      <= 1'b0;
      ev_valid         <= 1'b0;
      ev_code          <= '0;
      ev_data          <= '0;
    end else begin
      ev_valid <= 1'b0;
      if (!ev_valid && overflow_pending) begin
        ev_valid         <= 1'b1;
        ev_code          <= EV_OVERFLOW;
        ev_data          <= {47'd0, overflow_hold};
        overflow_pending <= 1'b0;
      end else if (!ev_valid && cut_pending) begin
        ev_valid    <= 1'b1;
        ev_code     <= EV_FRAME_CUT;
        ev_data     <= 48'd1;
        cut_pending <= 1'b0;
      end
      if (slip_overflow || write_overflow) begin
        overflow_pending <= 1'b1;
        overflow_hold    <= write_overflow;
      end
      if (frame_cut)
        cut_pending <= 1'b1;
    end
  end

  // Leave the fields that the editor does not read
  logic unused_fields;
  assign unused_fields = ^decision.frame_id;

endmodule
