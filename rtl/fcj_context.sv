// Exchange context engine

module fcj_context
  import fcj_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [1:0]          req_valid,
  input  ctx_request_t [1:0]  req,
  output logic [1:0]          req_ready,
  output logic [1:0]          rsp_valid,
  output ctx_response_t [1:0] rsp,
  input  logic [1:0]          verdict_valid,
  input  logic [1:0]          verdict_ok,
  input  logic                clear_toggle,
  output logic                clear_busy,
  input  logic                dbg_req_toggle,
  input  logic                dbg_write,
  input  logic [1:0]          dbg_way,
  input  logic [8:0]          dbg_set,
  input  logic [127:0]        dbg_wdata,
  output logic                dbg_ack_toggle,
  output logic [127:0]        dbg_rdata,
  output logic                ev_valid,
  output logic [7:0]          ev_code,
  output logic [47:0]         ev_data
);

  // table entry
  typedef struct packed {
    logic        valid;
    logic [39:0] key;
    logic [15:0] rx_id;
    logic [1:0]  state;
    logic [1:0]  aborts;
    logic        own_abort;
    logic        abort_responder;
    logic        block_abort;
    logic        answer_accepted;
    logic        partial;
    logic [7:0]  seq_id;
    logic [15:0] seq_cnt;
    logic        acted;
    logic [2:0]  last_action;
    logic [3:0]  last_rule;
    logic [3:0]  taken;
    logic [15:0] stamp;
    logic [9:0]  reserved;
  } entry_t;

  // request fields kept for the lookup
  typedef struct packed {
    logic        responder;
    logic [15:0] rx_id;
    logic [7:0]  seq_id;
    logic [15:0] seq_cnt;
    logic [15:0] next_cnt;
    logic        cnt_zero;
    logic        first_sequence;
    logic        last_sequence;
    logic        end_sequence;
    logic        abts;
    logic        answer;
    logic        answer_accept;
    logic        rule_go;
    logic [3:0]  rule_index;
    logic [2:0]  rule_action;
    logic [1:0]  rule_condition;
    logic [3:0]  frame_id;
  } lookup_t;

  // sequence states of a valid entry
  localparam logic [1:0] ST_OPEN       = 2'd1;
  localparam logic [1:0] ST_ORIGINATOR = 2'd2;
  localparam logic [1:0] ST_RESPONDER  = 2'd3;

  // add one through a prefix AND of the lower bits, to keep the carry shallow
  function automatic logic [31:0] plus_one(input logic [31:0] value);
    logic [31:0] carry;
    carry = {value[30:0], 1'b1};
    for (int step = 1; step < 32; step = step * 2)
      carry = carry & ((carry << step) | ((32'd1 << step) - 32'd1));
    return value ^ carry;
  endfunction

  // less and equal of two 8-bit values, compared in a tree
  function automatic logic [1:0] compare8(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] less;
    logic [7:0] equal;
    less  = ~a & b;
    equal = ~(a ^ b);
    for (int width = 1; width < 8; width = width * 2) begin
      for (int i = 0; i < 8; i = i + 2 * width) begin
        less[i]  = less[i + width] | (equal[i + width] & less[i]);
        equal[i] = equal[i + width] & equal[i];
      end
    end
    return {less[0], equal[0]};
  endfunction

  // Stamps are ordered in 16-bit modular arithmetic: a comes before b when a - b
  // is negative. The comparison is split into halves, so that the compare stage
  // does the halves after the macros and the form stage joins them.
  function automatic logic [4:0] stamp_halves(input logic [15:0] a, input logic [15:0] b);
    return {a[15] ^ b[15], compare8({1'b0, a[14:8]}, {1'b0, b[14:8]}), compare8(a[7:0], b[7:0])};
  endfunction

  // pairwise age from the halves of pairs 01, 02, 03, 12, 13, 23: bit 4v + w set when way v was used before way w
  function automatic logic [15:0] older_from(input logic [29:0] halves);
    logic [15:0] older;
    logic [4:0]  pair;
    logic        earlier;
    logic        equal;
    int          index;
    older = '0;
    index = 0;
    for (int v = 0; v < 4; v++) begin
      for (int w = v + 1; w < 4; w++) begin
        pair             = halves[5 * index +: 5];
        earlier          = pair[4] ^ (pair[3] | (pair[2] & pair[1]));
        equal            = !pair[4] && pair[2] && pair[0];
        older[4 * v + w] = earlier;
        older[4 * w + v] = !earlier && !equal;
        index            = index + 1;
      end
    end
    return older;
  endfunction

  // halves of every pair of four stamps
  function automatic logic [29:0] halves_of(input logic [63:0] stamp);
    logic [29:0] halves;
    int          index;
    index = 0;
    for (int v = 0; v < 4; v++) begin
      for (int w = v + 1; w < 4; w++) begin
        halves[5 * index +: 5] = stamp_halves(stamp[16 * v +: 16], stamp[16 * w +: 16]);
        index                  = index + 1;
      end
    end
    return halves;
  endfunction

  // first invalid way, else the least recently used one
  function automatic logic [1:0] choose_way(input logic [3:0] valid, input logic [15:0] older);
    logic [3:0] oldest;
    logic [1:0] way;
    for (int w = 0; w < 4; w++) begin
      oldest[w] = 1'b1;
      for (int v = 0; v < 4; v++) begin
        if (v != w && older[4 * v + w])
          oldest[w] = 1'b0;
      end
    end
    way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (oldest[w])
        way = 2'(w);
    end
    for (int w = 3; w >= 0; w--) begin
      if (!valid[w])
        way = 2'(w);
    end
    return way;
  endfunction

  // response and event state code: abort outstanding, sequence state
  function automatic logic [2:0] state_code(input logic valid, input logic [1:0] aborts, input logic [1:0] state);
    return {valid && (aborts != 2'd0), valid ? state : 2'd0};
  endfunction

  // round: 0 AB read, 1 BA read, 2 restore or debug, 3 AB write, 4 BA write
  logic [4:0] slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot <= 5'b00001;
    else
      slot <= {slot[3:0], slot[4]};
  end

  // table clear after reset or on request
  logic       clearing;
  logic [2:0] drain;
  logic       clear_toggle_q;
  logic       clear_seen;
  logic [7:0] clear_index;
  logic       clear_clk;

  fcj_clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (clearing || !rst_n),
    .test_enable (scan_en),
    .gclk        (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (!rst_n)
      clear_index <= '0;
    else
      clear_index <= clear_index + 8'd1;
  end

  // Wait 5 cycles after the last acceptance before the clear, so that every
  // write and debug read already in the pipeline has finished.
  logic clearing_next;

  always_comb begin
    clearing_next = clearing;
    if (drain == 3'd1)
      clearing_next = 1'b1;
    if (clearing && (clear_index == 8'd255))
      clearing_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing       <= 1'b1;
      clear_busy     <= 1'b1;
      drain          <= '0;
      clear_toggle_q <= 1'b0;
      clear_seen     <= 1'b0;
    end else begin
      clear_toggle_q <= clear_toggle;
      if (!clear_busy && (clear_toggle_q != clear_seen)) begin
        clear_busy <= 1'b1;
        clear_seen <= clear_toggle_q;
        drain      <= 3'd5;
      end
      if (drain != 3'd0)
        drain <= drain - 3'd1;
      clearing <= clearing_next;
      if (clearing && (clear_index == 8'd255))
        clear_busy <= 1'b0;
    end
  end

  // Requests arrive from the jam engines' registers with their set index, which is
  // read in the direction's slot. The request of the read slot is registered for the
  // compare stage in every cycle, and used there only after an acceptance.
  lookup_t         incoming [2];
  lookup_t         compare_req;
  logic [39:0]     compare_key;
  logic [8:0]      compare_set;
  logic [1:0]      accept;
  logic            form_ab;
  logic            form_ba;

  for (genvar d = 0; d < 2; d++) begin : g_stage
    logic    basic_link;
    lookup_t request;

    assign basic_link  = req[d].type_code == 8'h00;
    assign incoming[d] = request;

    always_comb begin
      request.responder      = req[d].responder;
      request.rx_id          = req[d].rx_id;
      request.seq_id         = req[d].seq_id;
      request.seq_cnt        = req[d].seq_cnt;
      request.next_cnt       = 16'(plus_one({16'd0, req[d].seq_cnt}));
      request.cnt_zero       = req[d].seq_cnt == 16'd0;
      request.first_sequence = req[d].first_sequence;
      request.last_sequence  = req[d].last_sequence;
      request.end_sequence   = req[d].end_sequence;
      request.abts           = basic_link && (req[d].r_ctl == RCTL_ABTS);
      request.answer         = basic_link && ((req[d].r_ctl == RCTL_BA_ACC) || (req[d].r_ctl == RCTL_BA_RJT));
      request.answer_accept  = basic_link && (req[d].r_ctl == RCTL_BA_ACC);
      request.rule_go        = req[d].rule_hit && req[d].rule_admissible;
      request.rule_index     = req[d].rule_index;
      request.rule_action    = req[d].rule_action;
      request.rule_condition = req[d].rule_condition;
      request.frame_id       = req[d].frame_id;
    end
  end

  always_ff @(posedge clk) begin
    compare_req <= slot[1] ? incoming[1] : incoming[0];
    compare_key <= slot[1] ? req[1].key : req[0].key;
    compare_set <= slot[1] ? req[1].set : req[0].set;
  end

  // kept victims, one per direction
  logic [1:0]            victim_busy;
  logic [1:0]            victim_restore;
  logic [1:0]            victim_failed;
  logic [1:0]            victim_used;
  logic [1:0]            victim_touched;
  logic [1:0]            victim_armed;
  logic [8:0]            victim_set [2];
  logic [1:0]            victim_way [2];
  entry_t                victim_entry [2];
  entry_t                victim_stored [2];
  logic [1:0]            victim_live;
  logic [3:0]            summary_valid [2];
  logic [63:0]           summary_stamp [2];
  logic [1:0]            verdict_pending;

  // the write presented this cycle, seen by the kept victims
  logic        write_valid;
  logic [8:0]  write_set;
  logic [1:0]  write_way;
  entry_t      write_entry;
  logic        access_s2;
  logic        seen_valid;
  logic [8:0]  seen_set;
  logic [1:0]  seen_way;
  logic        seen_entry_valid;
  logic [15:0] seen_stamp;

  // slot 2 operation, chosen in slot 4 of the round before
  logic        s2_valid;
  logic        s2_write;
  logic        s2_debug;
  logic        s2_restore_event;
  logic        s2_direction;
  logic [8:0]  s2_set;
  logic [1:0]  s2_way;
  entry_t      s2_entry;
  logic [511:0] s2_way_entry;
  logic [60:0]  s2_rest;

  assign access_s2        = slot[2] && s2_valid;
  assign seen_valid       = !clearing && ((access_s2 && s2_write) || write_valid);
  assign seen_set         = access_s2 ? s2_set : write_set;
  assign seen_way         = access_s2 ? s2_way : write_way;
  assign seen_entry_valid = access_s2 ? s2_entry.valid : write_entry.valid;
  assign seen_stamp       = access_s2 ? s2_entry.stamp : write_entry.stamp;

  logic             dbg_toggle_q;
  logic             dbg_seen;
  logic             dbg_pending;
  logic             dbg_waited;
  logic             debug_first;
  logic [1:0]       failed_now;
  logic [1:0]       restore_due;
  logic [1:0]       take_restore;
  logic             take_any_restore;
  logic             take_debug;
  logic             restore_direction;
  logic             restore_touched;
  logic             restore_own;
  logic [1:0]       restore_way;
  logic             restore_write;

  assign dbg_pending = dbg_toggle_q != dbg_seen;

  // A debug access that has waited through one round boundary goes before a write-back,
  // so that restores in both directions one after another cannot hold it off for good
  assign debug_first = dbg_pending && dbg_waited;

  // A verdict that arrives in slot 4 itself is decided and taken at once, so that AB's
  // next lookup, one cycle later, is not held for a round. No form stage runs in slot 4,
  // so no lookup can use the victim in that cycle.
  for (genvar d = 0; d < 2; d++) begin : g_due
    assign failed_now[d]  = victim_failed[d] || (verdict_valid[d] && !verdict_ok[d]);
    assign restore_due[d] = victim_busy[d] && (victim_restore[d] ||
                            (verdict_valid[d] && (!verdict_ok[d] || (victim_used[d] && victim_live[d]))));
  end

  assign take_restore[0]  = slot[4] && !clear_busy && !debug_first && restore_due[0];
  assign take_restore[1]  = slot[4] && !clear_busy && !debug_first && restore_due[1] && !take_restore[0];
  assign take_any_restore = take_restore != 2'b00;
  assign take_debug       = slot[4] && !clear_busy && dbg_pending && !take_any_restore;

  assign restore_direction = !restore_due[0];

  // The BA write of the round is presented in slot 4 itself. It is counted here
  // as the most recent use of its way, as the form stage counts the AB write.
  // Both directions' choices are made from registered state, and the verdict of
  // the cycle only selects between them at the end.
  logic [1:0]       other_way [2];
  logic [1:0]       touched_now;

  for (genvar d = 0; d < 2; d++) begin : g_restore
    logic [3:0]  write_here_now;
    logic [3:0]  valid_now;
    logic [15:0] older_now;

    always_comb begin
      older_now = older_from(halves_of(summary_stamp[d]));
      for (int w = 0; w < 4; w++) begin
        write_here_now[w] = write_valid && (write_set == victim_set[d]) && (write_way == 2'(w));
        valid_now[w]      = write_here_now[w] ? write_entry.valid : summary_valid[d][w];
        if (write_here_now[w]) begin
          for (int v = 0; v < 4; v++) begin
            older_now[4 * w + v] = 1'b0;
            older_now[4 * v + w] = v != w;
          end
        end
      end
    end

    assign other_way[d]   = choose_way(valid_now, older_now);
    assign touched_now[d] = victim_touched[d] || (victim_armed[d] && write_here_now[victim_way[d]]);
  end

  assign restore_touched = touched_now[restore_direction];

  // A victim goes back into its own way only while its replacement there is untouched.
  assign restore_own   = failed_now[restore_direction] && !restore_touched;
  assign restore_way   = restore_own ? victim_way[restore_direction] : other_way[restore_direction];
  assign restore_write = restore_own || victim_live[restore_direction];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dbg_toggle_q     <= 1'b0;
      dbg_seen         <= 1'b0;
      dbg_waited       <= 1'b0;
      s2_valid         <= 1'b0;
      s2_write         <= 1'b0;
      s2_debug         <= 1'b0;
      s2_restore_event <= 1'b0;
    end else begin
      dbg_toggle_q <= dbg_req_toggle;
      if (take_debug)
        dbg_seen <= dbg_toggle_q;
      if (take_debug)
        dbg_waited <= 1'b0;
      else if (slot[4] && dbg_pending)
        dbg_waited <= 1'b1;
      if (slot[4]) begin
        s2_valid         <= take_any_restore ? restore_write : take_debug;
        s2_write         <= take_any_restore || dbg_write;
        s2_debug         <= take_debug;
        s2_restore_event <= take_any_restore && restore_write && failed_now[restore_direction];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot[4]) begin
      if (take_any_restore) begin
        s2_direction <= restore_direction;
        s2_set       <= victim_set[restore_direction];
        s2_way       <= restore_way;
      end else begin
        s2_direction <= 1'b0;
        s2_set       <= dbg_set;
        s2_way       <= dbg_way;
      end
    end
  end

  // Load the slot-2 entry in slot 0, one cycle after the choice, so that the late
  // restore decision drives no 128-bit select. The victim register holds every
  // update by then (the last ones are written in slot 4) and is not loaded again
  // before slot 3. The entry is held in one copy per way, for the view and the
  // write data at that way's macros, and a fifth copy of the fields that the rest
  // of the engine reads (valid, key, state, aborts, stamp) serves the rest, so that
  // no copy is pulled away from its macros. Each copy has its own source selects
  // and load enable.
  logic [4:0] s2_load;
  logic [4:0] s2_from_ab;
  logic [4:0] s2_from_ba;

  // the fifth copy holds entry bits 127:87 (valid, key), 70:67 (state, aborts) and 25:10 (stamp)
  assign s2_entry = {s2_rest[60:20], 16'd0, s2_rest[19:16], 41'd0, s2_rest[15:0], 10'd0};

  // Leave the fields that the fifth copy does not hold
  logic unused_s2_fields;
  assign unused_s2_fields = ^{s2_entry[86:71], s2_entry[66:26], s2_entry[9:0]};

  for (genvar w = 0; w < 5; w++) begin : g_s2_copy
    entry_t source;

    (* keep *)
    always_ff @(posedge clk)
      s2_load[w] <= !rst_n || slot[4];

    (* keep *)
    always_ff @(posedge clk)
      if (slot[4])
        s2_from_ab[w] <= take_any_restore && !restore_direction;

    (* keep *)
    always_ff @(posedge clk)
      if (slot[4])
        s2_from_ba[w] <= take_any_restore && restore_direction;

    assign source = s2_from_ab[w] ? victim_stored[0] : (s2_from_ba[w] ? victim_stored[1] : dbg_wdata);

    if (w < 4) begin : g_way_copy
      for (genvar bit_index = 0; bit_index < 128; bit_index++) begin : g_bit
        (* keep *)
        always_ff @(posedge clk)
          if (s2_load[w])
            s2_way_entry[128 * w + bit_index] <= source[bit_index];
      end
    end else begin : g_rest_copy
      logic [60:0] rest_source;
      logic        unused_rest_source;

      assign rest_source        = {source[127:87], source[70:67], source[25:10]};
      assign unused_rest_source = ^{source[86:71], source[66:26], source[9:0]};

      for (genvar bit_index = 0; bit_index < 61; bit_index++) begin : g_bit
        (* keep *)
        always_ff @(posedge clk)
          if (s2_load[w])
            s2_rest[bit_index] <= rest_source[bit_index];
      end
    end
  end

  // acceptance in the direction's read slot
  assign accept[0] = slot[0] && req_valid[0] && !clear_busy && !verdict_pending[0] && !victim_busy[0];
  assign accept[1] = slot[1] && req_valid[1] && !clear_busy && !verdict_pending[1] && !victim_busy[1];
  assign req_ready = accept;

  // macro access
  logic [7:0]        mem_ce;
  logic              mem_we;
  logic [7:0]        mem_addr;
  logic [511:0]      mem_wdata;
  logic [127:0]      mem_rdata [8];

  // Address and data follow the registered slot alone, so that only the chip
  // enables wait for the acceptance decision.
  always_comb begin
    mem_ce = '0;
    if (clearing) begin
      mem_ce = '1;
    end else if (accept[0] || accept[1]) begin
      for (int w = 0; w < 4; w++)
        mem_ce[{2'(w), accept[1] ? req[1].set[8] : req[0].set[8]}] = 1'b1;
    end else if (access_s2) begin
      mem_ce[{s2_way, s2_set[8]}] = 1'b1;
    end else if (write_valid) begin
      mem_ce[{write_way, write_set[8]}] = 1'b1;
    end
  end

  always_comb begin
    if (clearing)
      mem_addr = clear_index;
    else if (slot[0])
      mem_addr = req[0].set[7:0];
    else if (slot[1])
      mem_addr = req[1].set[7:0];
    else if (slot[2])
      mem_addr = s2_set[7:0];
    else
      mem_addr = write_set[7:0];
  end

  assign mem_we = clearing || (access_s2 && s2_write) || write_valid;

  // Select the write data for each way apart, from copies of the select registers
  // (one per half way), so that every way has its own mux next to its two macros.
  // Every copy is a one-bit register of its own with the reset in its input, so
  // that Yosys keeps it apart (a keep attribute does not hold on vectors or on
  // registers with a reset branch).
  logic [7:0] wdata_zero;
  logic [7:0] wdata_s2;

  for (genvar copy = 0; copy < 8; copy++) begin : g_wdata
    (* keep *)
    always_ff @(posedge clk)
      wdata_zero[copy] <= !rst_n || clearing_next;

    (* keep *)
    always_ff @(posedge clk)
      wdata_s2[copy] <= rst_n && slot[1];

    assign mem_wdata[64 * copy +: 64] = wdata_zero[copy] ? 64'd0 :
                                        (wdata_s2[copy] ? s2_way_entry[64 * copy +: 64] : write_entry[64 * (copy % 2) +: 64]);
  end

  fcj_sram_256x128 u_way0_bank0 (.clk(clk), .ce(mem_ce[0]), .we(mem_we), .addr(mem_addr), .wdata(mem_wdata[0 +: 128]), .rdata(mem_rdata[0]));
  fcj_sram_256x128 u_way0_bank1 (.clk(clk), .ce(mem_ce[1]), .we(mem_we), .addr(mem_addr), .wdata(mem_wdata[0 +: 128]), .rdata(mem_rdata[1]));
  fcj_sram_256x128 u_way1_bank0 (.clk(clk), .ce(mem_ce[2]), .we(mem_we), .addr(mem_addr), .wdata(mem_wdata[128 +: 128]), .rdata(mem_rdata[2]));
  fcj_sram_256x128 u_way1_bank1 (.clk(clk), .ce(mem_ce[3]), .we(mem_we), .addr(mem_addr), .wdata(mem_wdata[128 +: 128]), .rdata(mem_rdata[3]));
  fcj_sram_256x128 u_way2_bank0 (.clk(clk), .ce(mem_ce[4]), .we(mem_we), .addr(mem_addr), .wdata(mem_wdata[256 +: 128]), .rdata(mem_rdata[4]));
  fcj_sram_256x128 u_way2_bank1 (.clk(clk), .ce(mem_ce[5]), .we(mem_we), .addr(mem_addr), .wdata(mem_wdata[256 +: 128]), .rdata(mem_rdata[5]));
  fcj_sram_256x128 u_way3_bank0 (.clk(clk), .ce(mem_ce[6]), .we(mem_we), .addr(mem_addr), .wdata(mem_wdata[384 +: 128]), .rdata(mem_rdata[6]));
  fcj_sram_256x128 u_way3_bank1 (.clk(clk), .ce(mem_ce[7]), .we(mem_we), .addr(mem_addr), .wdata(mem_wdata[384 +: 128]), .rdata(mem_rdata[7]));

  // compare stage: the ways return, and only tags, sequence fields and stamp halves are compared
  logic             compare_ab;
  logic             compare_ba;
  logic             compare_debug;
  logic [7:0]       compare_bank;
  logic             compare_dir;
  logic [7:0]       s2_override;
  logic [63:0]      view_stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_ab    <= 1'b0;
      compare_ba    <= 1'b0;
      compare_debug <= 1'b0;
    end else begin
      compare_ab    <= accept[0];
      compare_ba    <= accept[1];
      compare_debug <= access_s2 && !s2_write;
    end
  end

  assign compare_dir = compare_ba;

  // The slot-2 write of a round is ordered before both lookups, so it replaces
  // its way in their view. Its way match is registered in the read slot.
  // The bank and way selects are kept in one copy per half way, because a single
  // register would drive 512 mux inputs spread over the eight macros.
  logic       bank_next;
  logic [3:0] s2_match;

  assign bank_next = slot[0] ? req[0].set[8] : (slot[1] ? req[1].set[8] : s2_set[8]);

  always_comb begin
    for (int w = 0; w < 4; w++)
      s2_match[w] = (slot[0] || slot[1]) && s2_valid && s2_write && (s2_way == 2'(w)) &&
                    (s2_set == (slot[1] ? req[1].set : req[0].set));
  end

  for (genvar copy = 0; copy < 8; copy++) begin : g_select
    (* keep *)
    always_ff @(posedge clk)
      compare_bank[copy] <= rst_n && bank_next;

    (* keep *)
    always_ff @(posedge clk)
      s2_override[copy] <= rst_n && s2_match[copy / 2];
  end

  // These registers are read only in the cycle after they are loaded, so they load every cycle.
  entry_t      way_q [4];
  logic [3:0]  way_valid_q;
  logic [63:0] way_stamp_q;
  logic [3:0]  hit_q;
  logic [3:0]  id_eq_q;
  logic [3:0]  cnt_eq_q;
  logic [29:0] halves_q;

  // AB's kept entry can become BA's victim match in the same round. It is compared
  // with BA's request while AB's ways are read (slot 1), in the compare stage.
  logic [3:0]  ba_key_eq_q;
  logic [3:0]  ba_id_eq_q;
  logic [3:0]  ba_cnt_eq_q;
  logic        ba_same_key_q;

  for (genvar w = 0; w < 4; w++) begin : g_way
    entry_t view;
    entry_t bank_view;

    assign bank_view[127:64] = compare_bank[2 * w + 1] ? mem_rdata[2 * w + 1][127:64] : mem_rdata[2 * w][127:64];
    assign bank_view[63:0]   = compare_bank[2 * w] ? mem_rdata[2 * w + 1][63:0] : mem_rdata[2 * w][63:0];
    assign view[127:64]      = s2_override[2 * w + 1] ? s2_way_entry[128 * w + 64 +: 64] : bank_view[127:64];
    assign view[63:0]        = s2_override[2 * w] ? s2_way_entry[128 * w +: 64] : bank_view[63:0];
    assign view_stamp[16 * w +: 16] = view.stamp;

    always_ff @(posedge clk) begin
      way_q[w]                  <= view;
      way_valid_q[w]            <= view.valid;
      way_stamp_q[16 * w +: 16] <= view.stamp;
      hit_q[w]                  <= view.valid && (view.key == compare_key);
      id_eq_q[w]                <= view.seq_id == compare_req.seq_id;
      cnt_eq_q[w]               <= view.seq_cnt == compare_req.seq_cnt;
      ba_key_eq_q[w]            <= view.key == req[1].key;
      ba_id_eq_q[w]             <= view.seq_id == req[1].seq_id;
      ba_cnt_eq_q[w]            <= view.seq_cnt == req[1].seq_cnt;
    end
  end

  lookup_t     form_req;
  logic [39:0] form_key;
  logic [8:0]  form_set;

  always_ff @(posedge clk) begin
    halves_q      <= halves_of(view_stamp);
    ba_same_key_q <= compare_key == req[1].key;
    form_req      <= compare_req;
    form_key      <= compare_key;
    form_set      <= compare_set;
  end

  // form stage: one lookup a cycle, AB in slot 2 and BA in slot 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      form_ab <= 1'b0;
      form_ba <= 1'b0;
    end else begin
      form_ab <= compare_ab;
      form_ba <= compare_ba;
    end
  end

  logic            form_valid;
  logic            form_dir;
  logic            ab_override;
  logic [3:0]      write_here;
  logic [3:0]      write_here_data;
  logic [3:0]      way_hit;
  logic            write_hit;
  logic [3:0]      form_valid_way;
  logic [15:0]     form_older;
  logic            victim_hit;
  logic            victim_id_eq;
  logic            victim_cnt_eq;
  logic [15:0]     now;

  assign form_valid = form_ab || form_ba;
  assign form_dir   = form_ba;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_hit[w]        = hit_q[w] && !write_here[w];
      form_valid_way[w] = write_here[w] ? write_entry.valid : way_valid_q[w];
    end
  end

  // The allocation way is chosen from registered state for the plain set and for
  // AB's write in each way (valid as written, most recently used). The override
  // only selects among them at the end, to keep the victim load shallow.
  logic [1:0] plain_way;
  logic [1:0] override_way [4];

  always_comb begin
    logic [15:0] older_way;
    logic [3:0]  valid_way;
    form_older = older_from(halves_q);
    plain_way  = choose_way(way_valid_q, form_older);
    for (int w = 0; w < 4; w++) begin
      older_way    = form_older;
      valid_way    = way_valid_q;
      valid_way[w] = write_entry.valid;
      for (int v = 0; v < 4; v++) begin
        older_way[4 * w + v] = 1'b0;
        older_way[4 * v + w] = v != w;
      end
      override_way[w] = choose_way(valid_way, older_way);
    end
  end

  // The other direction's victim is compared with the key in the compare stage
  // (below). Its busy and valid bits are read here, because a verdict can free it in between.
  entry_t other_victim;
  logic   victim_key_eq;

  assign other_victim = victim_entry[!form_dir];
  assign victim_hit   = victim_busy[!form_dir] && other_victim.valid && victim_key_eq;

  // select the entry: a way, the AB update, or the other direction's victim
  logic       found_way;
  logic [1:0] hit_way;
  logic       found;
  logic       from_victim;
  entry_t     old_entry;
  logic       old_id_eq;
  logic       old_cnt_eq;

  always_comb begin
    hit_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (way_hit[w])
        hit_way = 2'(w);
    end
    if (write_hit)
      hit_way = write_way;
  end

  assign found_way   = (way_hit != 4'b0000) || write_hit;
  assign from_victim = !found_way && victim_hit;
  assign found       = found_way || victim_hit;

  always_comb begin
    if (write_hit) begin
      old_entry  = write_entry;
      old_id_eq  = write_entry.seq_id == form_req.seq_id;
      old_cnt_eq = write_entry.seq_cnt == form_req.seq_cnt;
    end else if (found_way) begin
      old_entry  = way_q[hit_way];
      old_id_eq  = id_eq_q[hit_way];
      old_cnt_eq = cnt_eq_q[hit_way];
    end else begin
      old_entry  = other_victim;
      old_id_eq  = victim_id_eq;
      old_cnt_eq = victim_cnt_eq;
    end
  end

  // rule condition and action
  logic party;
  logic is_data;
  logic restart;
  logic condition_met;
  logic act;

  assign party   = form_req.responder;
  assign is_data = !form_req.abts && !form_req.answer;
  assign restart = is_data && !party && form_req.first_sequence && form_req.cnt_zero;

  always_comb begin
    case (form_req.rule_condition)
      COND_NEW:      condition_met = !found || restart;
      COND_KNOWN:    condition_met = found && !restart;
      COND_ABORTING: condition_met = found && (old_entry.aborts != 2'd0);
      default:       condition_met = 1'b1;
    endcase
  end

  assign act = form_req.rule_go && condition_met;

  // exchange state machine
  entry_t new_entry;
  logic   unexpected;
  logic   keep;

  always_comb begin
    entry_t base;
    logic   sequence_open;
    logic   in_sequence;

    // start from the entry, or from a fresh one
    base = old_entry;
    if (!found || restart) begin
      base         = '0;
      base.valid   = 1'b1;
      base.key     = form_key;
      base.rx_id   = form_req.rx_id;
      base.state   = ST_OPEN;
      base.partial = !restart;
    end

    new_entry  = base;
    unexpected = 1'b0;

    // data frame: follow the sender's sequence
    sequence_open = (base.state == ST_ORIGINATOR) || (base.state == ST_RESPONDER);
    if (sequence_open)
      in_sequence = (base.state == (party ? ST_RESPONDER : ST_ORIGINATOR)) && old_id_eq && old_cnt_eq;
    else
      in_sequence = form_req.cnt_zero || old_cnt_eq;

    if (is_data) begin
      if (found && !restart) begin
        if (!in_sequence)
          unexpected = 1'b1;
        if ((base.aborts != 2'd0) && base.own_abort && (base.abort_responder == party) && !base.partial)
          unexpected = 1'b1;
      end
      new_entry.seq_id  = form_req.seq_id;
      new_entry.seq_cnt = form_req.next_cnt;
      if (form_req.end_sequence)
        new_entry.state = ST_OPEN;
      else
        new_entry.state = party ? ST_RESPONDER : ST_ORIGINATOR;
    end

    // ABTS seen on the link
    if (form_req.abts && !base.own_abort) begin
      if (base.aborts != 2'd3)
        new_entry.aborts = base.aborts + 2'd1;
      new_entry.own_abort       = 1'b1;
      new_entry.abort_responder = party;
    end

    // BA_ACC or BA_RJT answers one outstanding abort
    if (form_req.answer && (base.aborts != 2'd0)) begin
      new_entry.aborts = base.aborts - 2'd1;
      if (form_req.answer_accept)
        new_entry.answer_accepted = 1'b1;
      if (base.aborts == 2'd1) begin
        new_entry.own_abort   = 1'b0;
        new_entry.block_abort = 1'b0;
      end
    end

    if (party && (form_req.rx_id != 16'hFFFF))
      new_entry.rx_id = form_req.rx_id;

    // record the action taken
    if (act) begin
      new_entry.acted       = 1'b1;
      new_entry.last_action = form_req.rule_action;
      new_entry.last_rule   = form_req.rule_index;
      case (form_req.rule_action)
        ACT_REWRITE: new_entry.taken[0] = 1'b1;
        ACT_CREDIT:  new_entry.taken[1] = 1'b1;
        ACT_REORDER: new_entry.taken[2] = 1'b1;
        ACT_ABTS:    new_entry.taken[3] = 1'b1;
        default:     ;
      endcase
      if ((form_req.rule_action == ACT_ABTS) && (new_entry.aborts != 2'd3)) begin
        new_entry.aborts      = new_entry.aborts + 2'd1;
        new_entry.block_abort = 1'b1;
      end
    end

    new_entry.stamp = now;

    // free the entry when the exchange ends or an accepted abort is fully answered
    if (new_entry.aborts == 2'd0) begin
      if (is_data && form_req.end_sequence && form_req.last_sequence)
        new_entry.valid = 1'b0;
      if (form_req.answer && (base.aborts != 2'd0) && new_entry.answer_accepted)
        new_entry.valid = 1'b0;
    end

    // An answer that finds no entry is passed without allocating one.
    keep = new_entry.valid && !(form_req.answer && !found);
  end

  // allocation
  logic       allocate;
  logic       evict;
  logic [1:0] alloc_way;
  entry_t     kept_entry;
  logic       miss_condition;
  logic       miss_abort;
  logic       keep_miss;

  assign alloc_way = ab_override ? override_way[write_way] : plain_way;
  assign allocate  = form_valid && !found && keep_miss;
  assign evict     = allocate && form_valid_way[alloc_way];

  // A miss keeps its fresh entry unless it is an answer or a data frame that ends
  // the exchange with no abort raised. This is the state machine's keep with no entry
  // found, taken straight from the request so that the victim load does not wait for it.
  assign miss_condition = (form_req.rule_condition == COND_ANY) || (form_req.rule_condition == COND_NEW);
  assign miss_abort     = form_req.abts || (form_req.rule_go && miss_condition && (form_req.rule_action == ACT_ABTS));
  assign keep_miss      = !form_req.answer && !(is_data && form_req.end_sequence && form_req.last_sequence && !miss_abort);

  // An invalid way is kept too, with the new key, so that a failed CRC can undo the allocation.
  entry_t kept_choice [4];

  always_comb begin
    entry_t choice;
    for (int w = 0; w < 4; w++) begin
      choice = write_here_data[w] ? write_entry : way_q[w];
      if (!choice.valid) begin
        choice     = '0;
        choice.key = form_key;
      end
      kept_choice[w] = choice;
    end
  end

  assign kept_entry = kept_choice[alloc_way];

  // The kept entry is registered here, next to its selection, and the victim takes
  // it one cycle after the form stage.
  entry_t kept_entry_q;

  always_ff @(posedge clk)
    kept_entry_q <= kept_entry;

  // BA's view of AB's write and the compare with the other direction's victim are
  // decided in the compare stage, one cycle ahead, so that the form stage selects
  // its entry from registers. The victim is compared as it will be in the form
  // stage: AB's victim is loaded in AB's form stage, which is BA's compare stage,
  // so that case takes the compares of AB's ways with BA's request and AB's plain
  // allocation way (AB sees no override). The victim is read without the pending
  // update: AB's update of BA's victim is pending in slot 3 and BA's update of AB's
  // victim in slot 4, when no lookup compares.
  logic       override_next;
  logic [3:0] kept_key_eq;
  logic [3:0] kept_id_eq;
  logic [3:0] kept_cnt_eq;
  logic [1:0] stored_key_eq;
  logic [1:0] stored_id_eq;
  logic [1:0] stored_cnt_eq;

  assign override_next = rst_n && compare_ba && form_ab && (found_way || allocate) && (form_set == compare_set);

  // The way that AB writes is held twice: one copy for the lookup logic and one
  // for the 128-bit entry and stamp selects of that way.
  logic [3:0] here_next;

  for (genvar w = 0; w < 4; w++) begin : g_here
    assign here_next[w] = override_next && ((found_way ? hit_way : alloc_way) == 2'(w));

    (* keep *)
    always_ff @(posedge clk)
      write_here[w] <= here_next[w];

    (* keep *)
    always_ff @(posedge clk)
      write_here_data[w] <= here_next[w];
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      kept_key_eq[w] = way_valid_q[w] ? ba_key_eq_q[w] : ba_same_key_q;
      kept_id_eq[w]  = way_valid_q[w] ? ba_id_eq_q[w] : (compare_req.seq_id == 8'd0);
      kept_cnt_eq[w] = way_valid_q[w] ? ba_cnt_eq_q[w] : (compare_req.seq_cnt == 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    ab_override <= override_next;
    write_hit   <= override_next && (form_key == compare_key) && new_entry.valid;
    if (form_ab && compare_ba) begin
      victim_key_eq <= kept_key_eq[plain_way];
      victim_id_eq  <= kept_id_eq[plain_way];
      victim_cnt_eq <= kept_cnt_eq[plain_way];
    end else begin
      victim_key_eq <= stored_key_eq[!compare_dir];
      victim_id_eq  <= stored_id_eq[!compare_dir];
      victim_cnt_eq <= stored_cnt_eq[!compare_dir];
    end
  end

  // write-back register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      now          <= '0;
    end else begin
      write_valid  <= form_valid && (found_way || allocate);
      if (form_valid)
        now <= now + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    write_set   <= form_set;
    write_way   <= found_way ? hit_way : alloc_way;
    write_entry <= new_entry;
  end

  // victims: load, update by the other direction, watch writes to the set, verdicts
  for (genvar d = 0; d < 2; d++) begin : g_victim
    logic       load;
    logic       update;
    logic       used;
    logic       form_copy;
    logic [4:0] late_copy;
    logic [3:0] pending_copy;
    entry_t     entry;

    assign load   = allocate && (form_dir == 1'(d));
    assign update = form_valid && from_victim && (form_dir != 1'(d));

    // A lookup that matches the victim in the cycle of the verdict counts as a use,
    // so that its update is written back and never lost.
    assign used = victim_used[d] || update;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        victim_busy[d]     <= 1'b0;
        victim_restore[d]  <= 1'b0;
        victim_failed[d]   <= 1'b0;
        victim_used[d]     <= 1'b0;
        victim_touched[d]  <= 1'b0;
        victim_armed[d]    <= 1'b0;
        verdict_pending[d] <= 1'b0;
      end else begin
        if (accept[d])
          verdict_pending[d] <= 1'b1;
        if (verdict_valid[d])
          verdict_pending[d] <= 1'b0;

        // The allocating write comes one cycle after the load and must not count as a touch.
        victim_armed[d] <= victim_busy[d];
        if (victim_busy[d] && victim_armed[d] && seen_valid && (seen_set == victim_set[d]) && (seen_way == victim_way[d]))
          victim_touched[d] <= 1'b1;

        if (update)
          victim_used[d] <= 1'b1;

        if (verdict_valid[d] && victim_busy[d] && !victim_restore[d]) begin
          if (!verdict_ok[d]) begin
            victim_restore[d] <= 1'b1;
            victim_failed[d]  <= 1'b1;
          end else if (used && (update ? new_entry.valid : victim_live[d])) begin
            victim_restore[d] <= 1'b1;
          end else begin
            victim_busy[d] <= 1'b0;
          end
        end

        if (take_restore[d])
          victim_busy[d] <= 1'b0;

        if (load) begin
          victim_busy[d]    <= 1'b1;
          victim_restore[d] <= 1'b0;
          victim_failed[d]  <= 1'b0;
          victim_used[d]    <= 1'b0;
          victim_touched[d] <= 1'b0;
          victim_armed[d]   <= 1'b0;
        end

        if (clearing)
          victim_busy[d] <= 1'b0;
      end
    end

    // The victim is taken in every form stage of its own direction, from copies of
    // the form flag, so that the load does not wait for the lookup result. The victim
    // is never busy then, because its direction is not accepted while it is busy, and
    // only the allocation makes it busy. Its set, way and summary are loaded in the
    // form stage and its entry one cycle later from kept_entry_q. In that cycle (slot
    // 3 for AB's victim, slot 4 for BA's) the form stage, the restore and the verdict
    // read the entry from kept_entry_q, and no update of it is pending.
    (* keep *)
    always_ff @(posedge clk)
      form_copy <= rst_n && (d == 0 ? compare_ab : compare_ba);

    for (genvar copy = 0; copy < 5; copy++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk)
        late_copy[copy] <= rst_n && (d == 0 ? form_ab : form_ba);
    end

    // pending update, one copy per 32 entry bits
    for (genvar copy = 0; copy < 4; copy++) begin : g_pending
      (* keep *)
      always_ff @(posedge clk)
        pending_copy[copy] <= rst_n && update;
    end

    always_ff @(posedge clk) begin
      for (int part = 0; part < 4; part++) begin
        if (late_copy[part])
          entry[32 * part +: 32] <= kept_entry_q[32 * part +: 32];
        else if (pending_copy[part])
          entry[32 * part +: 32] <= write_entry[32 * part +: 32];
      end
    end

    always_ff @(posedge clk) begin
      if (form_copy) begin
        victim_set[d] <= form_set;
        victim_way[d] <= alloc_way;
        for (int w = 0; w < 4; w++) begin
          summary_valid[d][w]            <= (2'(w) == alloc_way) || form_valid_way[w];
          summary_stamp[d][16 * w +: 16] <= (2'(w) == alloc_way) ? now : (write_here_data[w] ? write_entry.stamp : way_stamp_q[16 * w +: 16]);
        end
      end else begin
        // Write the seen way by a loop over constant offsets, because a variable
        // part-select write comes back from Yosys as a negative shift that Verilator misreads.
        for (int w = 0; w < 4; w++) begin
          if (victim_busy[d] && seen_valid && (seen_set == victim_set[d]) && (2'(w) == seen_way)) begin
            summary_valid[d][w]            <= seen_entry_valid;
            summary_stamp[d][16 * w +: 16] <= seen_stamp;
          end
        end
      end
    end

    // The update by the other direction is loaded from the write-back register one
    // cycle after its form stage. The restore and the verdict take it while it is pending.
    assign victim_entry[d]  = late_copy[4] ? kept_entry_q : entry;
    assign victim_stored[d] = entry;
    assign victim_live[d]  = late_copy[4] ? kept_entry_q.valid : (pending_copy[0] ? write_entry.valid : entry.valid);

    // compare with the key in the compare stage
    assign stored_key_eq[d] = entry.key == compare_key;
    assign stored_id_eq[d]  = entry.seq_id == compare_req.seq_id;
    assign stored_cnt_eq[d] = entry.seq_cnt == compare_req.seq_cnt;
  end

  // response, and what the verdict and the events need
  logic [1:0]       record_hit;
  logic [1:0]       record_unexpected;
  logic [47:0]      record_data [2];
  ctx_response_t    response;
  logic [1:0]       hit_bad_crc;
  logic [1:0]       event_way;

  assign event_way = found_way ? hit_way : (allocate ? alloc_way : 2'd0);

  always_comb begin
    response.hit        = found;
    response.allocated  = allocate;
    response.evicted    = evict;
    response.unexpected = unexpected;
    response.act        = act;
    response.action     = form_req.rule_action;
    response.rule_index = form_req.rule_index;
    response.frame_id   = form_req.frame_id;
    response.state      = keep ? state_code(new_entry.valid, new_entry.aborts, new_entry.state) : 3'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= '0;
      rsp       <= '0;
    end else begin
      rsp_valid[0] <= form_ab;
      rsp_valid[1] <= form_ba;
      if (form_ab)
        rsp[0] <= response;
      if (form_ba)
        rsp[1] <= response;
    end
  end

  always_ff @(posedge clk) begin
    if (form_valid) begin
      record_hit[form_dir]        <= found;
      record_unexpected[form_dir] <= unexpected;
      record_data[form_dir]       <= {form_dir, state_code(new_entry.valid, new_entry.aborts, new_entry.state),
                                      event_way, from_victim, new_entry.valid, form_key};
    end
  end

  // A frame already reported as unexpected is not reported again at its failed verdict.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_bad_crc <= '0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        if (verdict_valid[d] && !verdict_ok[d] && record_hit[d] && !record_unexpected[d])
          hit_bad_crc[d] <= 1'b1;
        else if (slot[d])
          hit_bad_crc[d] <= 1'b0;
      end
    end
  end

  // debug access answer
  logic capture_debug;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_debug  <= 1'b0;
      dbg_ack_toggle <= 1'b0;
      dbg_rdata      <= '0;
    end else begin
      capture_debug <= compare_debug && s2_debug;
      if (access_s2 && s2_write && s2_debug)
        dbg_ack_toggle <= ~dbg_ack_toggle;
      if (capture_debug) begin
        dbg_rdata      <= way_q[s2_way];
        dbg_ack_toggle <= ~dbg_ack_toggle;
      end
    end
  end

  // events: each slot has its own source, taken from registers
  localparam int EVENT_DEPTH = 4;

  logic                         event_push;
  logic [55:0]                  event_in;
  logic [55:0]                  event_queue [EVENT_DEPTH];
  logic [1:0]                   event_head;
  logic [1:0]                   event_tail;
  logic [2:0]                   event_count;
  logic                         event_pop;
  logic                         event_take;

  always_comb begin
    event_push = 1'b0;
    event_in   = '0;
    if (slot[0] && hit_bad_crc[0]) begin
      event_push = 1'b1;
      event_in   = {EV_HIT_BAD_CRC, record_data[0]};
    end else if (slot[1] && hit_bad_crc[1]) begin
      event_push = 1'b1;
      event_in   = {EV_HIT_BAD_CRC, record_data[1]};
    end else if (slot[2] && s2_restore_event) begin
      event_push = 1'b1;
      event_in   = {EV_RESTORE, s2_direction, state_code(s2_entry.valid, s2_entry.aborts, s2_entry.state), s2_way,
                    1'b0, s2_entry.valid, s2_entry.key};
    end else if (slot[3] && rsp_valid[0] && record_unexpected[0]) begin
      event_push = 1'b1;
      event_in   = {EV_UNEXPECTED, record_data[0]};
    end else if (slot[4] && rsp_valid[1] && record_unexpected[1]) begin
      event_push = 1'b1;
      event_in   = {EV_UNEXPECTED, record_data[1]};
    end
  end

  assign event_pop  = (event_count != 3'd0) && !ev_valid;
  assign event_take = event_push && ((event_count != 3'(EVENT_DEPTH)) || event_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_head  <= '0;
      event_tail  <= '0;
      event_count <= '0;
      ev_valid    <= 1'b0;
      ev_code     <= '0;
      ev_data     <= '0;
    end else begin
      if (event_take)
        event_tail <= event_tail + 2'd1;
      if (event_pop)
        event_head <= event_head + 2'd1;
      if (event_take && !event_pop)
        event_count <= event_count + 3'd1;
      else if (event_pop && !event_take)
        event_count <= event_count - 3'd1;
      ev_valid <= event_pop;
      if (event_pop)
        {ev_code, ev_data} <= event_queue[event_head];
    end
  end

  always_ff @(posedge clk) begin
    if (event_take)
      event_queue[event_tail] <= event_in;
  end

  // Each request raises at most one event, so four places are enough.
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(event_push && !event_take));
  end

endmodule
