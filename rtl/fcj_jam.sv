// Jam engine

module fcj_jam
  import fcj_pkg::*;
#(
  parameter int RULES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // rule slots and link control, fab domain
  input  logic [RULES-1:0][191:0] rule_value,
  input  logic [RULES-1:0][191:0] rule_mask,
  input  logic [RULES-1:0][31:0]  rule_control,
  input  logic [RULES-1:0][63:0]  rule_rewrite,
  input  logic [31:0]             link_control,

  // status
  output logic [RULES-1:0][31:0]  hit_count,
  output logic [7:0]              credit_outstanding,

  // parser
  input  logic                    hdr_valid,
  input  logic [5:0][31:0]        hdr_words,
  input  logic [3:0]              hdr_frame_id,
  input  logic                    eof_valid,
  input  logic [3:0]              eof_frame_id,
  input  logic                    eof_crc_ok,

  // context engine
  input  logic                    clear_busy,
  output logic                    ctx_req_valid,
  output ctx_request_t            ctx_req,
  input  logic                    ctx_req_ready,
  input  logic                    ctx_rsp_valid,
  input  ctx_response_t           ctx_rsp,
  output logic                    ctx_verdict_valid,
  output logic                    ctx_verdict_ok,

  // counters
  output logic                    cnt_upd_valid,
  output logic [7:0]              cnt_upd_index,
  output logic                    cnt_upd_jam,

  // credit toward the receiver of this direction
  input  logic [1:0]              rrdy_count,
  output logic                    rrdy_drop_req,
  input  logic                    rrdy_dropped,
  input  logic                    frame_sent,

  // editor
  output logic                    dec_valid,
  output logic [3:0]              dec_frame_id,
  output logic [2:0]              dec_action,
  output logic [7:0]              dec_param,
  output logic [2:0]              dec_rewrite_word,
  output logic [63:0]             dec_rewrite,
  output logic                    abts_valid,
  output logic [5:0][31:0]        abts_header,
  input  logic                    abts_ready,
  input  logic                    hold_room,

  // events
  output logic                    ev_valid,
  output logic [7:0]              ev_code,
  output logic [47:0]             ev_data
);

  localparam int GROUPS      = 12;
  localparam int GROUP_BITS  = 16;
  localparam int INDEX_BITS  = (RULES > 1) ? $clog2(RULES) : 1;
  localparam int ORDER_DEPTH = 4;
  localparam int ABTS_DEPTH  = 4;
  localparam int EVENT_DEPTH = 4;
  localparam int WAIT_LIMIT  = 4;

  // frame fields kept from the header
  typedef struct packed {
    logic [7:0]  r_ctl;
    logic [23:0] d_id;
    logic [23:0] s_id;
    logic [7:0]  type_code;
    logic        responder;
    logic        first_sequence;
    logic        last_sequence;
    logic        end_sequence;
    logic [7:0]  seq_id;
    logic [15:0] seq_cnt;
    logic [15:0] ox_id;
    logic [15:0] rx_id;
  } header_fields_t;

  // what the jam engine keeps of a tracked frame until its response
  typedef struct packed {
    logic [3:0]  frame_id;
    logic        hit;
    logic        admissible;
    logic [3:0]  rule_index;
    logic [2:0]  action;
    logic [7:0]  param;
    logic [2:0]  rewrite_word;
    logic [63:0] rewrite;
    logic [23:0] d_id;
    logic [23:0] s_id;
    logic        responder;
    logic [7:0]  seq_id;
    logic [15:0] ox_id;
    logic [15:0] rx_id;
  } frame_info_t;

  // ABTS waiting for its credit and the editor
  typedef struct packed {
    logic [23:0] d_id;
    logic [23:0] s_id;
    logic        responder;
    logic [7:0]  seq_id;
    logic [15:0] ox_id;
    logic [15:0] rx_id;
  } abts_entry_t;

  typedef struct packed {
    logic [3:0] frame_id;
    logic       tracked;
  } order_entry_t;

  typedef struct packed {
    logic [7:0]  code;
    logic [47:0] data;
  } event_t;

  typedef enum logic [1:0] {
    ABTS_NEED_CREDIT = 2'd0,
    ABTS_ASKED       = 2'd1,
    ABTS_CREDIT_HELD = 2'd2
  } abts_state_t;

  link_control_t link;
  assign link = link_control_t'(link_control);

  function automatic logic [39:0] exchange_key(input logic responder, input logic [23:0] d_id,
                                               input logic [23:0] s_id, input logic [15:0] ox_id);
    return {responder ? d_id : s_id, ox_id};
  endfunction

  // set index: CRC-32 state over the key, bit 39 first
  function automatic logic [8:0] set_of(input logic [39:0] key);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 39; i >= 0; i--) begin
      if (crc[0] ^ key[i])
        crc = (crc >> 1) ^ 32'hEDB88320;
      else
        crc = crc >> 1;
    end
    return crc[8:0];
  endfunction

  // stage 1: header capture and masked compare in 16-bit groups

  logic [191:0]                    header_flat;
  logic [RULES-1:0][GROUPS-1:0]    group_match;
  rule_control_t [RULES-1:0]       control;
  header_fields_t                  header_now;

  assign header_flat = hdr_words;

  for (genvar r = 0; r < RULES; r++) begin : g_slot
    logic [191:0] value;
    logic [191:0] mask;

    assign value      = rule_value[r];
    assign mask       = rule_mask[r];
    assign control[r] = rule_control_t'(rule_control[r]);

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign group_match[r][g] = ~|((header_flat[g*GROUP_BITS +: GROUP_BITS] ^ value[g*GROUP_BITS +: GROUP_BITS])
                                    & mask[g*GROUP_BITS +: GROUP_BITS]);
    end
  end

  // Split the header into the fields the engine keeps
  always_comb begin
    header_now.r_ctl          = hdr_words[0][31:24];
    header_now.d_id           = hdr_words[0][23:0];
    header_now.s_id           = hdr_words[1][23:0];
    header_now.type_code      = hdr_words[2][31:24];
    header_now.responder      = hdr_words[2][FCTL_EXCHANGE_CONTEXT];
    header_now.first_sequence = hdr_words[2][FCTL_FIRST_SEQUENCE];
    header_now.last_sequence  = hdr_words[2][FCTL_LAST_SEQUENCE];
    header_now.end_sequence   = hdr_words[2][FCTL_END_SEQUENCE];
    header_now.seq_id         = hdr_words[3][31:24];
    header_now.seq_cnt        = hdr_words[3][15:0];
    header_now.ox_id          = hdr_words[4][31:16];
    header_now.rx_id          = hdr_words[4][15:0];
  end

  logic gclk_stage1;

  fcj_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (hdr_valid),
    .test_enable (scan_en),
    .gclk        (gclk_stage1)
  );

  logic [RULES-1:0][GROUPS-1:0] s1_group;
  header_fields_t               s1_header;
  logic [3:0]                   s1_frame_id;
  logic [8:0]                   s1_set;

  always_ff @(posedge gclk_stage1) begin
    s1_group    <= group_match;
    s1_header   <= header_now;
    s1_frame_id <= hdr_frame_id;
    s1_set      <= set_of(exchange_key(header_now.responder, header_now.d_id, header_now.s_id, header_now.ox_id));
  end

  // Take each slot's control and rewrite words on the edge that takes its match, so that a slot written on
  // that edge is seen whole, old or new
  logic [RULES-1:0]       s1_enable;
  logic [RULES-1:0][2:0]  s1_action;
  logic [RULES-1:0][1:0]  s1_condition;
  logic [RULES-1:0][2:0]  s1_rewrite_word;
  logic [RULES-1:0][7:0]  s1_param;
  logic [RULES-1:0][63:0] s1_rewrite;

  always_ff @(posedge gclk_stage1) begin
    for (int r = 0; r < RULES; r++) begin
      s1_enable[r]       <= control[r].enable;
      s1_action[r]       <= control[r].action;
      s1_condition[r]    <= control[r].condition;
      s1_rewrite_word[r] <= control[r].rewrite_word;
      s1_param[r]        <= control[r].param;
      s1_rewrite[r]      <= rule_rewrite[r];
    end
  end

  logic s1_valid;
  logic s1_eof_seen;
  logic s1_eof_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid    <= 1'b0;
      s1_eof_seen <= 1'b0;
      s1_eof_ok   <= 1'b0;
    end else begin
      s1_valid <= hdr_valid;
      if (hdr_valid) begin
        s1_eof_seen <= eof_valid && eof_frame_id == hdr_frame_id;
        s1_eof_ok   <= eof_crc_ok;
      end
    end
  end

  // stage 2: hits, priority, admission and the lookup request

  logic [RULES-1:0]      hit;
  logic                  any_hit;
  logic [INDEX_BITS-1:0] winner;
  rule_control_t         winner_control;
  logic [63:0]           winner_rewrite;
  logic [39:0]           s1_key;

  always_comb begin
    for (int r = 0; r < RULES; r++)
      hit[r] = (&s1_group[r]) && s1_enable[r];
  end

  // Pick the lowest slot that hits
  always_comb begin
    winner = '0;
    for (int r = RULES - 1; r >= 0; r--)
      if (hit[r])
        winner = INDEX_BITS'(r);
  end

  assign any_hit        = |hit;
  always_comb begin
    winner_control              = '0;
    winner_control.enable       = s1_enable[winner];
    winner_control.action       = s1_action[winner];
    winner_control.condition    = s1_condition[winner];
    winner_control.rewrite_word = s1_rewrite_word[winner];
    winner_control.param        = s1_param[winner];
  end

  assign winner_rewrite = s1_rewrite[winner];
  assign s1_key         = exchange_key(s1_header.responder, s1_header.d_id, s1_header.s_id, s1_header.ox_id);

  // admission state, updated further down
  logic [7:0]  withhold_left;
  logic        credit_claim;
  logic        hold_claim;
  logic [2:0]  abts_count;
  logic [2:0]  abts_reserved;

  logic admissible;

  // Admit an action only if the engine and the editor can carry it now
  always_comb begin
    case (winner_control.action)
      ACT_COUNT:   admissible = 1'b1;
      ACT_REWRITE: admissible = 1'b1;
      ACT_CREDIT:  admissible = withhold_left == 8'd0 && !credit_claim;
      ACT_REORDER: admissible = hold_room && !hold_claim;
      ACT_ABTS:    admissible = link.bb_credit != 8'd0 && (4'(abts_count) + 4'(abts_reserved)) < 4'(ABTS_DEPTH);
      default:     admissible = 1'b0;
    endcase
    admissible = admissible && any_hit;
  end

  logic request_waiting;
  logic withdraw;
  logic take_frame;
  logic event_clear_pass;
  logic event_untracked;
  logic event_refused_hold;
  logic event_refused_abts;
  logic claim_abts;

  assign request_waiting    = ctx_req_valid && !ctx_req_ready;
  assign take_frame         = s1_valid && link.track_enable && !clear_busy && !request_waiting;
  assign event_clear_pass   = s1_valid && link.track_enable && clear_busy;
  assign event_untracked    = s1_valid && link.track_enable && !clear_busy && request_waiting;
  assign event_refused_hold = take_frame && any_hit && !admissible && winner_control.action == ACT_REORDER;
  assign event_refused_abts = take_frame && any_hit && !admissible && winner_control.action == ACT_ABTS;
  assign claim_abts         = take_frame && admissible && winner_control.action == ACT_ABTS;

  // Form the request and the private record of the frame
  ctx_request_t request_next;
  frame_info_t  info_next;

  always_comb begin
    request_next.key             = s1_key;
    request_next.set             = s1_set;
    request_next.responder       = s1_header.responder;
    request_next.r_ctl           = s1_header.r_ctl;
    request_next.type_code       = s1_header.type_code;
    request_next.rx_id           = s1_header.rx_id;
    request_next.seq_id          = s1_header.seq_id;
    request_next.seq_cnt         = s1_header.seq_cnt;
    request_next.first_sequence  = s1_header.first_sequence;
    request_next.last_sequence   = s1_header.last_sequence;
    request_next.end_sequence    = s1_header.end_sequence;
    request_next.rule_hit        = any_hit;
    request_next.rule_index      = 4'(winner);
    request_next.rule_action     = winner_control.action;
    request_next.rule_condition  = winner_control.condition;
    request_next.rule_admissible = admissible;
    request_next.frame_id        = s1_frame_id;

    info_next.frame_id     = s1_frame_id;
    info_next.hit          = any_hit;
    info_next.admissible   = admissible;
    info_next.rule_index   = 4'(winner);
    info_next.action       = winner_control.action;
    info_next.param        = winner_control.param;
    info_next.rewrite_word = winner_control.rewrite_word;
    info_next.rewrite      = winner_rewrite;
    info_next.d_id         = s1_header.d_id;
    info_next.s_id         = s1_header.s_id;
    info_next.responder    = s1_header.responder;
    info_next.seq_id       = s1_header.seq_id;
    info_next.ox_id        = s1_header.ox_id;
    info_next.rx_id        = s1_header.rx_id;
  end

  // waiting request, request in flight and CRC verdict

  logic gclk_request;
  logic accept;

  assign accept = ctx_req_valid && ctx_req_ready;

  fcj_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (take_frame || accept),
    .test_enable (scan_en),
    .gclk        (gclk_request)
  );

  frame_info_t wait_info;
  frame_info_t flight_info;

  always_ff @(posedge gclk_request) begin
    if (take_frame) begin
      ctx_req   <= request_next;
      wait_info <= info_next;
    end
    if (accept)
      flight_info <= wait_info;
  end

  // A request that is still waiting four cycles after it was raised can no longer be
  // decided before its SOF reaches the editor's decision stage, so it is withdrawn and
  // the frame passes untracked. The context engine samples the request only in the
  // read slot, so a withdrawn request leaves no trace there.
  logic [2:0] wait_age;

  assign withdraw = request_waiting && wait_age == 3'(WAIT_LIMIT);

  function automatic logic eof_for(input logic valid, input logic [3:0] id, input logic [3:0] frame_id);
    return valid && id == frame_id;
  endfunction

  logic wait_eof_seen;
  logic wait_eof_ok;
  logic flight_valid;
  logic flight_eof_seen;
  logic flight_eof_ok;
  logic verdict_valid;
  logic [3:0] verdict_frame_id;

  logic s1_eof_now;
  logic wait_eof_now;
  logic flight_eof_now;
  logic verdict_eof_now;

  assign s1_eof_now      = eof_for(eof_valid, eof_frame_id, s1_frame_id);
  assign wait_eof_now    = eof_for(eof_valid, eof_frame_id, wait_info.frame_id);
  assign flight_eof_now  = eof_for(eof_valid, eof_frame_id, flight_info.frame_id);
  assign verdict_eof_now = eof_for(eof_valid, eof_frame_id, verdict_frame_id);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_req_valid     <= 1'b0;
      wait_age          <= '0;
      wait_eof_seen     <= 1'b0;
      wait_eof_ok       <= 1'b0;
      flight_valid      <= 1'b0;
      flight_eof_seen   <= 1'b0;
      flight_eof_ok     <= 1'b0;
      verdict_valid     <= 1'b0;
      verdict_frame_id  <= '0;
      ctx_verdict_valid <= 1'b0;
      ctx_verdict_ok    <= 1'b0;
    end else begin
      // waiting request
      if (take_frame) begin
        ctx_req_valid <= 1'b1;
        wait_age      <= '0;
        wait_eof_seen <= s1_eof_seen || s1_eof_now;
        wait_eof_ok   <= s1_eof_seen ? s1_eof_ok : eof_crc_ok;
      end else begin
        if (accept || withdraw)
          ctx_req_valid <= 1'b0;
        if (request_waiting)
          wait_age <= wait_age + 3'd1;
        if (ctx_req_valid && wait_eof_now) begin
          wait_eof_seen <= 1'b1;
          wait_eof_ok   <= eof_crc_ok;
        end
      end

      // request in flight
      if (accept) begin
        flight_valid    <= 1'b1;
        flight_eof_seen <= wait_eof_seen || wait_eof_now;
        flight_eof_ok   <= wait_eof_seen ? wait_eof_ok : eof_crc_ok;
      end else begin
        if (ctx_rsp_valid)
          flight_valid <= 1'b0;
        if (flight_valid && flight_eof_now) begin
          flight_eof_seen <= 1'b1;
          flight_eof_ok   <= eof_crc_ok;
        end
      end

      // Give the verdict with the response's next cycle when the EOF is in, since the
      // context engine takes no further request of this direction before it
      ctx_verdict_valid <= 1'b0;
      if (ctx_rsp_valid) begin
        if (flight_eof_seen || flight_eof_now) begin
          ctx_verdict_valid <= 1'b1;
          ctx_verdict_ok    <= flight_eof_seen ? flight_eof_ok : eof_crc_ok;
        end else begin
          verdict_valid    <= 1'b1;
          verdict_frame_id <= flight_info.frame_id;
        end
      end else if (verdict_valid && verdict_eof_now) begin
        verdict_valid     <= 1'b0;
        ctx_verdict_valid <= 1'b1;
        ctx_verdict_ok    <= eof_crc_ok;
      end
    end
  end

  // decisions in frame order

  logic [3:0]                     order_frame_id [ORDER_DEPTH];
  logic [ORDER_DEPTH-1:0]         order_tracked;
  logic [1:0]                     order_read;
  logic [1:0]                     order_write;
  logic [2:0]                     order_count;
  logic [1:0]                     waiting_slot;
  logic [3:0]                     head_frame_id;
  logic                           head_tracked;

  assign head_frame_id = order_frame_id[order_read];
  assign head_tracked  = order_tracked[order_read];

  // response decided while an older frame still heads the queue
  logic        decided_valid;
  logic [3:0]  decided_frame_id;
  logic [2:0]  decided_action;
  logic [7:0]  decided_param;
  logic [2:0]  decided_rewrite_word;
  logic [63:0] decided_rewrite;
  logic [7:0]  decided_index;
  logic        decided_act;

  logic        rsp_act;
  logic [2:0]  rsp_action;
  logic [7:0]  flight_index;

  assign flight_index = flight_info.responder ? flight_info.d_id[7:0] : flight_info.s_id[7:0];

  assign rsp_act    = ctx_rsp.act && flight_info.hit && flight_info.admissible;
  assign rsp_action = rsp_act ? flight_info.action : ACT_COUNT;

  logic issue;
  logic issue_tracked;
  logic issue_from_rsp;

  always_comb begin
    issue          = 1'b0;
    issue_tracked  = 1'b0;
    issue_from_rsp = 1'b0;
    if (order_count != 3'd0) begin
      if (!head_tracked) begin
        issue = 1'b1;
      end else if (decided_valid) begin
        issue         = 1'b1;
        issue_tracked = 1'b1;
      end else if (ctx_rsp_valid) begin
        issue          = 1'b1;
        issue_tracked  = 1'b1;
        issue_from_rsp = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_read    <= '0;
      order_write   <= '0;
      order_count   <= '0;
      order_tracked <= '0;
      waiting_slot    <= '0;
      decided_valid <= 1'b0;
    end else begin
      // A withdrawn frame becomes untracked in place; it was queued before any frame now entering
      if (withdraw)
        order_tracked[waiting_slot] <= 1'b0;
      if (s1_valid) begin
        order_tracked[order_write] <= take_frame;
        order_write                <= order_write + 2'd1;
      end
      if (take_frame)
        waiting_slot <= order_write;
      if (issue)
        order_read <= order_read + 2'd1;
      order_count <= order_count + 3'(s1_valid) - 3'(issue);

      if (ctx_rsp_valid && !issue_from_rsp)
        decided_valid <= 1'b1;
      else if (issue_tracked)
        decided_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid)
      order_frame_id[order_write] <= s1_frame_id;
  end

  always_ff @(posedge clk) begin
    if (ctx_rsp_valid && !issue_from_rsp) begin
      decided_frame_id     <= flight_info.frame_id;
      decided_action       <= rsp_action;
      decided_param        <= flight_info.param;
      decided_rewrite_word <= flight_info.rewrite_word;
      decided_rewrite      <= flight_info.rewrite;
      decided_index        <= flight_index;
      decided_act          <= rsp_act;
    end
  end

  // Register the decision and the counter update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid        <= 1'b0;
      dec_frame_id     <= '0;
      dec_action       <= ACT_COUNT;
      dec_param        <= '0;
      dec_rewrite_word <= '0;
      dec_rewrite      <= '0;
      cnt_upd_valid    <= 1'b0;
      cnt_upd_index    <= '0;
      cnt_upd_jam      <= 1'b0;
    end else begin
      dec_valid     <= issue;
      cnt_upd_valid <= issue_tracked;
      if (issue_from_rsp) begin
        dec_frame_id     <= flight_info.frame_id;
        dec_action       <= rsp_action;
        dec_param        <= flight_info.param;
        dec_rewrite_word <= flight_info.rewrite_word;
        dec_rewrite      <= flight_info.rewrite;
        cnt_upd_index    <= flight_index;
        cnt_upd_jam      <= rsp_act;
      end else if (issue_tracked) begin
        dec_frame_id     <= decided_frame_id;
        dec_action       <= decided_action;
        dec_param        <= decided_param;
        dec_rewrite_word <= decided_rewrite_word;
        dec_rewrite      <= decided_rewrite;
        cnt_upd_index    <= decided_index;
        cnt_upd_jam      <= decided_act;
      end else if (issue) begin
        dec_frame_id     <= head_frame_id;
        dec_action       <= ACT_COUNT;
        dec_param        <= '0;
        dec_rewrite_word <= '0;
        dec_rewrite      <= '0;
      end
    end
  end

  // admission claims, credit withholding and the ABTS queue

  logic rsp_is_abts;
  logic rsp_is_credit;
  logic rsp_is_reorder;
  logic withdraw_claim;

  assign rsp_is_abts    = ctx_rsp_valid && flight_info.hit && flight_info.admissible && flight_info.action == ACT_ABTS;
  assign rsp_is_credit  = ctx_rsp_valid && flight_info.hit && flight_info.admissible && flight_info.action == ACT_CREDIT;
  assign rsp_is_reorder = ctx_rsp_valid && flight_info.hit && flight_info.admissible && flight_info.action == ACT_REORDER;
  assign withdraw_claim = withdraw && wait_info.hit && wait_info.admissible;

  abts_entry_t                  abts_queue [ABTS_DEPTH];
  logic [1:0]                   abts_read;
  logic [1:0]                   abts_write;
  abts_state_t                  abts_state;
  abts_entry_t                  abts_head;
  abts_entry_t                  abts_new;
  logic                         abts_push;
  logic                         abts_pop;

  assign abts_head = abts_queue[abts_read];
  assign abts_push = rsp_is_abts && rsp_act;
  assign abts_pop  = abts_ready && abts_count != 3'd0 && abts_state == ABTS_CREDIT_HELD;

  logic drop_busy;
  logic drop_for_abts;
  logic drop_start_abts;
  logic drop_start_credit;

  assign drop_start_abts   = !drop_busy && abts_count != 3'd0 && abts_state == ABTS_NEED_CREDIT;
  assign drop_start_credit = !drop_busy && !drop_start_abts && withhold_left != 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_claim  <= 1'b0;
      hold_claim    <= 1'b0;
      withhold_left <= '0;
      abts_reserved <= '0;
      abts_count    <= '0;
      abts_read     <= '0;
      abts_write    <= '0;
      abts_state    <= ABTS_NEED_CREDIT;
      drop_busy     <= 1'b0;
      drop_for_abts <= 1'b0;
      rrdy_drop_req <= 1'b0;
    end else begin
      // Claim the resource when an admitted request is formed, and free it at the
      // response or when the request is withdrawn
      if (take_frame && admissible && winner_control.action == ACT_CREDIT)
        credit_claim <= 1'b1;
      else if (rsp_is_credit || (withdraw_claim && wait_info.action == ACT_CREDIT))
        credit_claim <= 1'b0;

      if (take_frame && admissible && winner_control.action == ACT_REORDER)
        hold_claim <= 1'b1;
      else if ((rsp_is_reorder && !rsp_act) || (dec_valid && dec_action == ACT_REORDER)
               || (withdraw_claim && wait_info.action == ACT_REORDER))
        hold_claim <= 1'b0;

      abts_reserved <= abts_reserved + 3'(claim_abts) - 3'(rsp_is_abts)
                       - 3'(withdraw_claim && wait_info.action == ACT_ABTS);

      // ABTS queue
      if (abts_push)
        abts_write <= abts_write + 2'd1;
      if (abts_pop)
        abts_read <= abts_read + 2'd1;
      abts_count <= abts_count + 3'(abts_push) - 3'(abts_pop);

      // Take one R_RDY at a time, the ABTS at the head first
      rrdy_drop_req <= drop_start_abts || drop_start_credit;
      if (drop_start_abts) begin
        drop_busy     <= 1'b1;
        drop_for_abts <= 1'b1;
      end else if (drop_start_credit) begin
        drop_busy     <= 1'b1;
        drop_for_abts <= 1'b0;
      end else if (drop_busy && rrdy_dropped) begin
        drop_busy <= 1'b0;
      end

      if (abts_pop)
        abts_state <= ABTS_NEED_CREDIT;
      else if (drop_start_abts)
        abts_state <= ABTS_ASKED;
      else if (drop_busy && drop_for_abts && rrdy_dropped)
        abts_state <= ABTS_CREDIT_HELD;

      if (rsp_is_credit && rsp_act)
        withhold_left <= (flight_info.param == 8'd0) ? 8'd1 : flight_info.param;
      else if (drop_busy && !drop_for_abts && rrdy_dropped)
        withhold_left <= withhold_left - 8'd1;
    end
  end

  always_comb begin
    abts_new.d_id      = flight_info.d_id;
    abts_new.s_id      = flight_info.s_id;
    abts_new.responder = flight_info.responder;
    abts_new.seq_id    = flight_info.seq_id + 8'd1;
    abts_new.ox_id     = flight_info.ox_id;
    abts_new.rx_id     = flight_info.rx_id;
  end

  always_ff @(posedge clk) begin
    if (abts_push)
      abts_queue[abts_write] <= abts_new;
  end

  // Offer the ABTS once its credit is held and the count allows one more frame
  assign abts_valid = abts_count != 3'd0 && abts_state == ABTS_CREDIT_HELD && credit_outstanding < link.bb_credit;

  // Build the header: BLS, end of sequence, sequence initiative passed
  assign abts_header[0] = {RCTL_ABTS, abts_head.d_id};
  assign abts_header[1] = {8'h00, abts_head.s_id};
  assign abts_header[2] = {8'h00, abts_head.responder, 7'b000_1001, 16'h0000};
  assign abts_header[3] = {abts_head.seq_id, 8'h00, 16'h0000};
  assign abts_header[4] = {abts_head.ox_id, abts_head.rx_id};
  assign abts_header[5] = 32'h0000_0000;

  // BB_Credit count

  logic [9:0] credit_next;

  assign credit_next = {2'b00, credit_outstanding} + 10'(frame_sent) - 10'(rrdy_count);

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_outstanding <= '0;
    else if (credit_next[9])
      credit_outstanding <= '0;
    else if (credit_next[8])
      credit_outstanding <= 8'hFF;
    else
      credit_outstanding <= credit_next[7:0];
  end

  // hit counters, for frames whose lookup is accepted

  logic [RULES-1:0] hit_increment;

  for (genvar r = 0; r < RULES; r++) begin : g_hit_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hit_increment[r] <= 1'b0;
        hit_count[r]     <= '0;
      end else begin
        hit_increment[r] <= accept && wait_info.hit && wait_info.rule_index == 4'(r);
        if (hit_increment[r])
          hit_count[r] <= hit_count[r] + 32'd1;
      end
    end
  end

  // events, one every second cycle at most

  logic   frame_event;
  logic   withdraw_event;
  event_t withdraw_event_entry;
  logic   action_event;
  event_t action_event_entry;

  assign frame_event    = event_clear_pass || event_untracked || event_refused_hold || event_refused_abts;
  assign withdraw_event = withdraw;
  assign action_event   = ctx_rsp_valid && rsp_act;

  always_comb begin
    withdraw_event_entry.code = EV_UNTRACKED;
    withdraw_event_entry.data = {wait_info.action, wait_info.rule_index, wait_info.hit,
                                 exchange_key(wait_info.responder, wait_info.d_id, wait_info.s_id, wait_info.ox_id)};

    action_event_entry.code = EV_RULE_ACTION;
    action_event_entry.data = {flight_info.action, flight_info.rule_index, 1'b1,
                               exchange_key(flight_info.responder, flight_info.d_id, flight_info.s_id, flight_info.ox_id)};
  end

  // Register the frame's event before it is queued, so that the rule match and the
  // admission do not lead the queue placement in the same cycle. Its kind and data
  // load every cycle and are read only with frame_event_q, so that the late event
  // flags drive no load enable, and the code is formed after the register.
  logic        frame_event_q;
  logic [2:0]  frame_kind_q;
  logic [47:0] frame_data_q;
  event_t      frame_event_entry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      frame_event_q <= 1'b0;
    else
      frame_event_q <= frame_event;
  end

  always_ff @(posedge clk) begin
    frame_kind_q <= {event_clear_pass, event_untracked, event_refused_hold};
    frame_data_q <= {winner_control.action, 4'(winner), any_hit, s1_key};
  end

  always_comb begin
    if (frame_kind_q[2])
      frame_event_entry.code = EV_CLEAR_PASS;
    else if (frame_kind_q[1])
      frame_event_entry.code = EV_UNTRACKED;
    else if (frame_kind_q[0])
      frame_event_entry.code = EV_HOLD_REFUSED;
    else
      frame_event_entry.code = EV_ABTS_DROP;
    frame_event_entry.data = frame_data_q;
  end

  // Queue up to three events a cycle: the withdrawn frame first, as it is the older one.
  // The places are worked out for both cases of a withdrawal, and the withdrawal,
  // which waits for the context engine's ready of the same cycle, chooses last.
  event_t     event_queue [EVENT_DEPTH];
  event_t     event_head;
  logic [2:0] event_count;
  logic       event_pop;
  logic [2:0] event_base;
  logic [2:0] action_place;
  logic [2:0] count_plain;
  logic [2:0] count_withdraw;
  logic       event_lost;

  assign event_head     = event_queue[0];
  assign event_pop      = event_count != 3'd0 && !ev_valid;
  assign event_base     = event_count - 3'(event_pop);
  assign action_place   = event_base + 3'(frame_event_q);
  assign count_plain    = action_place + 3'(action_event);
  assign count_withdraw = count_plain + 3'd1;
  assign event_lost     = (withdraw_event ? count_withdraw : count_plain) > 3'(EVENT_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_count <= '0;
      ev_valid    <= 1'b0;
      ev_code     <= '0;
      ev_data     <= '0;
    end else begin
      ev_valid <= event_pop;
      if (event_pop) begin
        ev_code <= event_head.code;
        ev_data <= event_head.data;
      end
      if (withdraw_event)
        event_count <= (count_withdraw > 3'(EVENT_DEPTH)) ? 3'(EVENT_DEPTH) : count_withdraw;
      else
        event_count <= (count_plain > 3'(EVENT_DEPTH)) ? 3'(EVENT_DEPTH) : count_plain;
    end
  end

  // Shift the queue on a pop, then place the new events behind the ones kept
  for (genvar i = 0; i < EVENT_DEPTH; i++) begin : g_event_place
    event_t kept_entry;
    event_t placed_plain;
    event_t placed_withdraw;

    if (i < EVENT_DEPTH - 1) begin : g_shift
      assign kept_entry = event_pop ? event_queue[i + 1] : event_queue[i];
    end else begin : g_last
      assign kept_entry = event_queue[i];
    end

    always_comb begin
      if (frame_event_q && event_base == 3'(i))
        placed_plain = frame_event_entry;
      else if (action_event && action_place == 3'(i))
        placed_plain = action_event_entry;
      else
        placed_plain = kept_entry;

      if (event_base == 3'(i))
        placed_withdraw = withdraw_event_entry;
      else if (frame_event_q && event_base + 3'd1 == 3'(i))
        placed_withdraw = frame_event_entry;
      else if (action_event && action_place + 3'd1 == 3'(i))
        placed_withdraw = action_event_entry;
      else
        placed_withdraw = kept_entry;
    end

    always_ff @(posedge clk)
      event_queue[i] <= withdraw_event ? placed_withdraw : placed_plain;
  end

  // The queue holds the worst case: each frame raises at most two events, and frames
  // are at least five cycles apart
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!event_lost);
  end

  // Leave the fields that the engine does not read
  logic unused_fields;
  assign unused_fields = ^{link.reserved, link.fill_two, winner_control.reserved, winner_control.enable,
                           ctx_rsp.hit, ctx_rsp.allocated, ctx_rsp.evicted, ctx_rsp.unexpected,
                           ctx_rsp.action, ctx_rsp.rule_index, ctx_rsp.state, ctx_rsp.frame_id};

endmodule
