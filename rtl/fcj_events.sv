// Event collector and packet builder

module fcj_events
  import fcj_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        fab_clk,
  input  logic                        fab_rst_n,
  input  logic                        scan_en,

  // event sources, core domain
  input  logic [EV_SOURCES-1:0]       ev_valid,
  input  logic [EV_SOURCES-1:0][7:0]  ev_code,
  input  logic [EV_SOURCES-1:0][47:0] ev_data,
  output logic [31:0]                 lost_count,

  // configuration responses, fab domain
  input  logic                        rsp_valid,
  output logic                        rsp_ready,
  input  logic [1:0]                  rsp_beats,
  input  logic [2:0][63:0]            rsp_data,

  // event stream
  output logic [63:0]                 m_tdata,
  output logic [7:0]                  m_tkeep,
  output logic                        m_tlast,
  output logic                        m_tvalid,
  input  logic                        m_tready
);

  localparam int          DEPTH         = 8;
  localparam int          REQUESTERS    = EV_SOURCES + 1;
  localparam int          LOST_SLOT     = EV_SOURCES;
  localparam logic [3:0]  LOST_SOURCE   = 4'hF;
  localparam logic [7:0]  TYPE_EVENT    = 8'h02;

  // queue entry: code, source, timestamp, data
  typedef struct packed {
    logic [7:0]  code;
    logic [3:0]  source;
    logic [31:0] timestamp;
    logic [47:0] data;
  } record_t;

  // The queue spans both domains, so a reset of either empties it.
  logic path_ok;

  assign path_ok = core_rst_n & fab_rst_n;

  // core cycle count for timestamps
  logic [31:0] timestamp_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      timestamp_q <= 32'd0;
    else
      timestamp_q <= timestamp_q + 32'd1;
  end

  // one waiting event per source
  logic [REQUESTERS-1:0]          grant;
  logic [REQUESTERS-1:0]          grant_q;
  logic [EV_SOURCES-1:0]          hold_valid_q;
  logic [EV_SOURCES-1:0]          take;
  logic [EV_SOURCES-1:0]          load;
  logic [EV_SOURCES-1:0]          lost;
  record_t [EV_SOURCES-1:0]       hold_q;

  assign take = grant_q[EV_SOURCES-1:0];

  for (genvar i = 0; i < EV_SOURCES; i++) begin : g_hold
    logic hold_clk;

    assign load[i] = path_ok & ev_valid[i] & (~hold_valid_q[i] | take[i]);
    assign lost[i] = path_ok & ev_valid[i] & hold_valid_q[i] & ~take[i];

    fcj_clock_gate u_hold_gate (
      .clk         (core_clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gclk        (hold_clk)
    );

    record_t record_q;

    always_ff @(posedge hold_clk)
      record_q <= {ev_code[i], 4'(i), timestamp_q, ev_data[i]};

    assign hold_q[i] = record_q;

    always_ff @(posedge core_clk) begin
      if (!path_ok)
        hold_valid_q[i] <= 1'b0;
      else
        hold_valid_q[i] <= load[i] | (hold_valid_q[i] & ~take[i]);
    end
  end

  // loss counting, two stages ahead of the sums
  logic [EV_SOURCES-1:0] lost_q;
  logic [EV_SOURCES-1:0] lost_mask_q;
  logic [3:0]            lost_number_q;
  logic [31:0]           lost_pending_q;
  logic [EV_SOURCES-1:0] lost_sources_q;
  logic                  lost_waiting_q;
  logic [31:0]           lost_total_q;
  logic [31:0]           pending_base;
  logic [31:0]           pending_sum;
  logic [31:0]           total_sum;
  logic [3:0]            lost_ones;

  // Add a loss number to a count, saturating at all ones. The upper 28 bits take a carry through a
  // prefix AND instead of a ripple adder, which was too slow for one cycle.
  function automatic logic [31:0] add_saturating(input logic [31:0] count, input logic [3:0] number);
    logic [4:0]  low;
    logic [27:0] high;
    logic [27:0] ones_below;
    low = {1'b0, count[3:0]} + {1'b0, number};
    for (int i = 0; i < 28; i++) begin
      ones_below[i] = &(count[31:4] | ~((28'd1 << i) - 28'd1));
      high[i]       = count[4 + i] ^ (low[4] & ones_below[i]);
    end
    if (low[4] && (&count[31:4]))
      return 32'hFFFF_FFFF;
    return {high, low[3:0]};
  endfunction

  always_comb begin
    lost_ones = 4'd0;
    for (int i = 0; i < EV_SOURCES; i++)
      lost_ones = lost_ones + {3'd0, lost_q[i]};
  end

  // Select after the sum, so the grant does not lead the carry
  assign pending_base = grant_q[LOST_SLOT] ? 32'd0 : lost_pending_q;
  assign pending_sum  = grant_q[LOST_SLOT] ? {28'd0, lost_number_q} : add_saturating(lost_pending_q, lost_number_q);
  assign total_sum    = add_saturating(lost_total_q, lost_number_q);

  always_ff @(posedge core_clk) begin
    if (!path_ok) begin
      lost_q         <= '0;
      lost_mask_q    <= '0;
      lost_number_q  <= 4'd0;
      lost_pending_q <= 32'd0;
      lost_sources_q <= '0;
      lost_waiting_q <= 1'b0;
      lost_total_q   <= 32'd0;
    end else begin
      lost_q         <= lost;
      lost_mask_q    <= lost_q;
      lost_number_q  <= lost_ones;
      lost_pending_q <= pending_sum;
      lost_sources_q <= (grant_q[LOST_SLOT] ? '0 : lost_sources_q) | lost_mask_q;
      lost_waiting_q <= (pending_base != 32'd0) || (lost_number_q != 4'd0);
      lost_total_q   <= total_sum;
    end
  end

  assign lost_count = lost_total_q;

  // queue pointers, write side in core_clk and read side in fab_clk
  logic [3:0] write_pointer_q;
  logic [3:0] read_pointer_q;
  logic [3:0] queue_used;
  logic       room_q;

  assign queue_used = write_pointer_q - read_pointer_q;

  // Keep room one entry ahead, because a grant made now is written one cycle later.
  always_ff @(posedge core_clk) begin
    if (!path_ok)
      room_q <= 1'b0;
    else
      room_q <= ({1'b0, queue_used} + {4'd0, |grant_q}) < 5'(DEPTH - 1);
  end

  // round-robin grant, one per core cycle
  logic [REQUESTERS-1:0] request;
  logic [REQUESTERS-1:0] above_q;
  logic [REQUESTERS-1:0] request_above;
  logic [REQUESTERS-1:0] grant_above;
  logic [REQUESTERS-1:0] grant_any;

  assign request       = {lost_waiting_q, hold_valid_q} & ~grant_q & {REQUESTERS{room_q}};
  assign request_above = request & above_q;

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      grant_above[i] = request_above[i];
      grant_any[i]   = request[i];
      for (int j = 0; j < REQUESTERS; j++) begin
        if (j < i) begin
          grant_above[i] = grant_above[i] & ~request_above[j];
          grant_any[i]   = grant_any[i] & ~request[j];
        end
      end
    end
    grant = (|request_above) ? grant_above : grant_any;
  end

  // Move the turn one cycle after the grant to keep the grant path short. The requester just granted is
  // masked by grant_q in that cycle, so it cannot win twice.
  logic [REQUESTERS-1:0] grant_below;

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      grant_below[i] = 1'b0;
      for (int j = 0; j < REQUESTERS; j++)
        if (j < i)
          grant_below[i] = grant_below[i] | grant_q[j];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!path_ok) begin
      grant_q <= '0;
      above_q <= '0;
    end else begin
      grant_q <= grant;
      if (|grant_q)
        above_q <= grant_below;
    end
  end

  // select the granted record
  record_t selected;
  record_t lost_record;

  assign lost_record = {EV_LOST, LOST_SOURCE, timestamp_q, 5'd0, lost_sources_q, lost_pending_q};

  always_comb begin
    selected = grant_q[LOST_SLOT] ? lost_record : '0;
    for (int i = 0; i < EV_SOURCES; i++)
      selected = selected | (grant_q[i] ? hold_q[i] : '0);
  end

  // queue entries, written on gated core clocks
  record_t [DEPTH-1:0] queue_q;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    fcj_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      ((|grant_q) & (write_pointer_q[2:0] == 3'(e))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    record_t record_q;

    always_ff @(posedge entry_clk)
      record_q <= selected;

    assign queue_q[e] = record_q;
  end

  always_ff @(posedge core_clk) begin
    if (!path_ok)
      write_pointer_q <= 4'd0;
    else if (|grant_q)
      write_pointer_q <= write_pointer_q + 4'd1;
  end

  // fab side: head of queue
  logic    head_valid_q;
  record_t head_q;
  logic    head_take;
  logic    queue_ready;

  // The core reset clears the write pointer, so the read side stops on the same edge.
  assign queue_ready = core_rst_n && (write_pointer_q != read_pointer_q);

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n || !core_rst_n) begin
      read_pointer_q <= 4'd0;
      head_valid_q   <= 1'b0;
    end else if ((!head_valid_q || head_take) && queue_ready) begin
      read_pointer_q <= read_pointer_q + 4'd1;
      head_valid_q   <= 1'b1;
    end else if (head_take)
      head_valid_q <= 1'b0;
  end

  always_ff @(posedge fab_clk) begin
    if ((!head_valid_q || head_take) && queue_ready)
      head_q <= queue_q[read_pointer_q[2:0]];
  end

  // packet builder
  logic [2:0][63:0] out_q;
  logic [1:0]       out_left_q;
  logic             out_valid_q;
  logic             out_last_q;
  logic             last_was_response_q;
  logic             free;
  logic             pick_response;
  logic             pick_event;
  logic [63:0]      event_beat0;
  logic [63:0]      event_beat1;

  assign event_beat0 = {TYPE_EVENT, head_q.code, 4'd0, head_q.source, 8'd0, head_q.timestamp};
  assign event_beat1 = {16'd0, head_q.data};

  // A new packet starts only between packets and with both domains running.
  assign free          = (!out_valid_q || (m_tready && out_last_q)) && core_rst_n && fab_rst_n;
  assign pick_response = free && rsp_valid && (!head_valid_q || !last_was_response_q);
  assign pick_event    = free && head_valid_q && (!rsp_valid || last_was_response_q);
  assign rsp_ready     = pick_response;
  assign head_take     = pick_event;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      out_valid_q         <= 1'b0;
      out_last_q          <= 1'b0;
      out_left_q          <= 2'd0;
      last_was_response_q <= 1'b0;
    end else if (pick_response || pick_event) begin
      out_valid_q         <= 1'b1;
      out_left_q          <= pick_response ? rsp_beats - 2'd1 : 2'd1;
      out_last_q          <= pick_response && (rsp_beats == 2'd1);
      last_was_response_q <= pick_response;
    end else if (out_valid_q && m_tready) begin
      out_valid_q <= !out_last_q;
      out_left_q  <= out_left_q - 2'd1;
      out_last_q  <= out_left_q == 2'd1;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (pick_response)
      out_q <= rsp_data;
    else if (pick_event)
      out_q <= {64'd0, event_beat1, event_beat0};
    else if (out_valid_q && m_tready)
      out_q <= {64'd0, out_q[2], out_q[1]};
  end

  assign m_tdata  = out_q[0];
  assign m_tkeep  = 8'hFF;
  assign m_tlast  = out_last_q;

  // Gate the valid flop with the reset, which clears it only at the end of the first reset cycle
  assign m_tvalid = out_valid_q & fab_rst_n;

endmodule
