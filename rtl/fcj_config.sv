// Configuration packet parser and registers

module fcj_config
  import fcj_pkg::*;
#(
  parameter int RULES = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         core_rst_n,
  input  logic                         scan_en,

  // configuration stream
  input  logic [63:0]                  s_tdata,
  input  logic [7:0]                   s_tkeep,
  input  logic                         s_tlast,
  input  logic                         s_tvalid,
  output logic                         s_tready,

  // rule slots and link control
  output logic [1:0][RULES-1:0][191:0] rule_value,
  output logic [1:0][RULES-1:0][191:0] rule_mask,
  output logic [1:0][RULES-1:0][31:0]  rule_control,
  output logic [1:0][RULES-1:0][63:0]  rule_rewrite,
  output logic [1:0][31:0]             link_control,

  // error injection
  output logic [3:0]                   inject_toggle,
  output logic [3:0]                   inject_double,

  // table clear and debug access
  output logic                         ctx_clear_toggle,
  input  logic                         ctx_clear_busy,
  output logic                         dbg_req_toggle,
  output logic                         dbg_write,
  output logic [1:0]                   dbg_way,
  output logic [8:0]                   dbg_set,
  output logic [127:0]                 dbg_wdata,
  input  logic                         dbg_ack_toggle,
  input  logic [127:0]                 dbg_rdata,

  // counter access
  output logic                         cnt_req_toggle,
  output logic                         cnt_req_clear,
  output logic [7:0]                   cnt_req_index,
  input  logic                         cnt_ack_toggle,
  input  logic [63:0]                  cnt_rdata,

  // status from the core domain
  input  logic [1:0][RULES-1:0][31:0]  hit_count,
  input  logic [1:0][7:0]              credit_outstanding,
  input  logic [31:0]                  ev_lost_count,

  // responses to the event stream
  output logic                         rsp_valid,
  input  logic                         rsp_ready,
  output logic [1:0]                   rsp_beats,
  output logic [2:0][63:0]             rsp_data
);

  // opcodes
  localparam logic [7:0] OP_REG_WRITE     = 8'h01;
  localparam logic [7:0] OP_REG_READ      = 8'h02;
  localparam logic [7:0] OP_RULE_WRITE    = 8'h03;
  localparam logic [7:0] OP_TABLE_READ    = 8'h04;
  localparam logic [7:0] OP_TABLE_WRITE   = 8'h05;
  localparam logic [7:0] OP_COUNTER_READ  = 8'h06;
  localparam logic [7:0] OP_COUNTER_CLEAR = 8'h07;
  localparam logic [7:0] OP_TABLE_CLEAR   = 8'h08;
  localparam logic [7:0] OP_INJECT        = 8'h09;

  // response status
  localparam logic [7:0] ST_OK         = 8'h00;
  localparam logic [7:0] ST_LENGTH     = 8'h01;
  localparam logic [7:0] ST_OPCODE     = 8'h02;
  localparam logic [7:0] ST_ADDRESS    = 8'h03;
  localparam logic [7:0] ST_CORE_RESET = 8'h04;

  localparam logic [7:0] TYPE_RESPONSE = 8'h01;
  localparam logic [7:0] RULES_COUNT   = 8'(RULES);

  typedef enum logic [3:0] {
    S_RECEIVE,
    S_DECODE,
    S_TABLE_WAIT,
    S_TABLE_ACK,
    S_COUNT_ACK,
    S_CLEAR_WAIT,
    S_CLEAR_START,
    S_CLEAR_RUN,
    S_INJECT,
    S_INJECT_SENT,
    S_CONFIRM
  } state_t;

  state_t state_q;

  // core reset as the fab side sees it
  // Register the synchronized core reset once in the fab domain and use only this copy here, because the
  // core's reset net is too heavily loaded to reach fab flops within a cycle.
  logic core_running;

  always_ff @(posedge clk)
    core_running <= core_rst_n;

  // input register
  logic        accept;
  logic        beat_valid_q;
  logic [63:0] beat_data_q;
  logic        beat_last_q;
  logic        beat_keep_ok_q;

  assign accept = s_tvalid & s_tready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid_q <= 1'b0;
    else
      beat_valid_q <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data_q    <= s_tdata;
      beat_last_q    <= s_tlast;
      beat_keep_ok_q <= &s_tkeep;
    end
  end

  // header fields kept for the command, only the bits that commands use
  logic [63:32] header_q;
  logic [16:0]  operand_q;

  // beat position and packet checks
  logic [3:0] beat_count_q;
  logic       keep_bad_q;
  logic       packet_keep_bad_q;
  logic       packet_length_bad_q;
  logic [7:0] opcode_now;
  logic [3:0] expected_last;

  assign opcode_now = (beat_count_q == 4'd0) ? beat_data_q[63:56] : header_q[63:56];

  always_comb begin
    case (opcode_now)
      OP_RULE_WRITE:  expected_last = 4'd7;
      OP_TABLE_WRITE: expected_last = 4'd2;
      default:        expected_last = 4'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count_q        <= 4'd0;
      keep_bad_q          <= 1'b0;
      packet_keep_bad_q   <= 1'b0;
      packet_length_bad_q <= 1'b0;
    end else if (beat_valid_q) begin
      if (beat_last_q) begin
        beat_count_q        <= 4'd0;
        keep_bad_q          <= 1'b0;
        packet_keep_bad_q   <= keep_bad_q | ~beat_keep_ok_q;
        packet_length_bad_q <= beat_count_q != expected_last;
      end else begin
        keep_bad_q <= keep_bad_q | ~beat_keep_ok_q;
        if (beat_count_q != 4'd15)
          beat_count_q <= beat_count_q + 4'd1;
      end
    end
  end

  // capture header and staging beats behind clock gates
  logic [7:1][63:0] stage_q;
  logic             header_clk;
  logic [7:1]       stage_clk;

  fcj_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (beat_valid_q & (beat_count_q == 4'd0)),
    .test_enable (scan_en),
    .gclk        (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_q  <= beat_data_q[63:32];
    operand_q <= beat_data_q[16:0];
  end

  for (genvar k = 1; k < 8; k++) begin : g_stage
    fcj_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (beat_valid_q & (beat_count_q == 4'(k))),
      .test_enable (scan_en),
      .gclk        (stage_clk[k])
    );

    logic [63:0] beat_q;

    always_ff @(posedge stage_clk[k])
      beat_q <= beat_data_q;

    assign stage_q[k] = beat_q;
  end

  // command fields
  logic [7:0]  opcode;
  logic [7:0]  tag;
  logic [15:0] address;

  assign opcode  = header_q[63:56];
  assign tag     = header_q[55:48];
  assign address = header_q[47:32];

  // request fields stay on the header and staging registers until the core acknowledges
  assign dbg_write     = opcode == OP_TABLE_WRITE;
  assign dbg_way       = address[10:9];
  assign dbg_set       = address[8:0];
  assign dbg_wdata     = {stage_q[2], stage_q[1]};
  assign cnt_req_clear = opcode == OP_COUNTER_CLEAR;
  assign cnt_req_index = address[7:0];

  // hit counters by address bits 4:0
  logic [31:0] hit_table [32];

  for (genvar d = 0; d < 2; d++) begin : g_hit_direction
    for (genvar s = 0; s < 16; s++) begin : g_hit_slot
      if (s < RULES) begin : g_used
        assign hit_table[16 * d + s] = hit_count[d][s];
      end else begin : g_unused
        assign hit_table[16 * d + s] = 32'd0;
      end
    end
  end

  // register read and address decode
  logic        opcode_known;
  logic        slot_ok;
  logic        hit_address;
  logic        register_known;
  logic        register_writable;
  logic [31:0] register_value;
  logic [31:0] packet_errors_q;
  logic [1:0][9:0] link_control_q;

  assign opcode_known = (opcode >= OP_REG_WRITE) && (opcode <= OP_INJECT);
  assign slot_ok      = {4'd0, address[3:0]} < RULES_COUNT;
  assign hit_address  = (address[15:5] == 11'h008) && slot_ok;

  always_comb begin
    register_known    = 1'b1;
    register_writable = 1'b0;
    register_value    = 32'd0;
    case (address)
      16'h0000: register_value = {24'h46434A, RULES_COUNT};
      16'h0001: register_value = {30'd0, ~core_running, ctx_clear_busy};
      16'h0002: register_value = ev_lost_count;
      16'h0003: register_value = packet_errors_q;
      16'h0010: begin
        register_value    = {22'd0, link_control_q[DIR_AB]};
        register_writable = 1'b1;
      end
      16'h0011: begin
        register_value    = {22'd0, link_control_q[DIR_BA]};
        register_writable = 1'b1;
      end
      16'h0012: register_value = {24'd0, credit_outstanding[DIR_AB]};
      16'h0013: register_value = {24'd0, credit_outstanding[DIR_BA]};
      default: begin
        register_known = hit_address;
        register_value = hit_table[address[4:0]];
      end
    endcase
  end

  // decode outcome of a complete packet
  logic [7:0] decode_status;

  always_comb begin
    if (!opcode_known)
      decode_status = ST_OPCODE;
    else if (packet_length_bad_q || packet_keep_bad_q)
      decode_status = ST_LENGTH;
    else begin
      case (opcode)
        OP_REG_WRITE:  decode_status = (register_known && register_writable) ? ST_OK : ST_ADDRESS;
        OP_REG_READ:   decode_status = register_known ? ST_OK : ST_ADDRESS;
        OP_RULE_WRITE: decode_status = slot_ok ? ST_OK : ST_ADDRESS;
        default:       decode_status = core_running ? ST_OK : ST_CORE_RESET;
      endcase
    end
  end

  // core request handshakes
  logic dbg_idle;
  logic cnt_idle;
  logic decode_go;
  logic dbg_fire;
  logic cnt_fire;
  logic clear_fire;
  logic inject_set;
  logic inject_fire;

  assign dbg_idle  = dbg_req_toggle == dbg_ack_toggle;
  assign cnt_idle  = cnt_req_toggle == cnt_ack_toggle;
  assign decode_go = rst_n && (state_q == S_DECODE) && !rsp_valid && (decode_status == ST_OK);

  assign dbg_fire    = rst_n && core_running && (state_q == S_TABLE_WAIT) && !ctx_clear_busy && dbg_idle;
  assign clear_fire  = rst_n && core_running && (state_q == S_CLEAR_WAIT) && !ctx_clear_busy;
  assign cnt_fire    = decode_go && ((opcode == OP_COUNTER_READ) || (opcode == OP_COUNTER_CLEAR));
  assign inject_set  = decode_go && (opcode == OP_INJECT);
  assign inject_fire = rst_n && core_running && (state_q == S_INJECT);

  // Request toggles follow only the core reset, so that a fab reset alone cannot look like a new request.
  always_ff @(posedge clk) begin
    if (!core_running) begin
      dbg_req_toggle   <= 1'b0;
      cnt_req_toggle   <= 1'b0;
      ctx_clear_toggle <= 1'b0;
      inject_toggle    <= 4'd0;
      inject_double    <= 4'd0;
    end else begin
      if (dbg_fire)
        dbg_req_toggle <= ~dbg_req_toggle;
      if (cnt_fire)
        cnt_req_toggle <= ~cnt_req_toggle;
      if (clear_fire)
        ctx_clear_toggle <= ~ctx_clear_toggle;
      // set the error kind one cycle ahead of the toggle so that both cross together
      if (inject_set)
        inject_double[address[1:0]] <= operand_q[0];
      if (inject_fire)
        inject_toggle[address[1:0]] <= ~inject_toggle[address[1:0]];
    end
  end

  // command sequencer and response register
  logic            rsp_valid_q;
  logic [1:0]      rsp_beats_q;
  logic [2:0][63:0] rsp_data_q;
  logic            commit_q;
  logic [4:0]      commit_slot;

  assign rsp_valid = rsp_valid_q;
  assign rsp_beats = rsp_beats_q;
  assign rsp_data  = rsp_data_q;

  function automatic logic [63:0] response_header(input logic [7:0] status);
    return {TYPE_RESPONSE, opcode, tag, status, 16'd0, address};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q         <= S_RECEIVE;
      rsp_valid_q     <= 1'b0;
      rsp_beats_q     <= 2'd1;
      commit_q        <= 1'b0;
      link_control_q  <= '0;
      packet_errors_q <= 32'd0;
    end else begin
      commit_q <= 1'b0;
      if (rsp_ready)
        rsp_valid_q <= 1'b0;

      case (state_q)
        S_RECEIVE: begin
          if (beat_valid_q && beat_last_q)
            state_q <= S_DECODE;
        end

        // answer errors and register commands here, start the rest
        S_DECODE: begin
          if (!rsp_valid_q) begin
            rsp_data_q[0] <= response_header(decode_status);
            rsp_data_q[1] <= {32'd0, register_value};
            rsp_beats_q   <= 2'd1;
            if (decode_status != ST_OK) begin
              rsp_valid_q <= 1'b1;
              state_q     <= S_RECEIVE;
              if (decode_status != ST_CORE_RESET && packet_errors_q != 32'hFFFFFFFF)
                packet_errors_q <= packet_errors_q + 32'd1;
            end else begin
              case (opcode)
                OP_REG_WRITE: begin
                  link_control_q[address[0]] <= operand_q[9:0];
                  rsp_valid_q <= 1'b1;
                  state_q     <= S_RECEIVE;
                end
                OP_REG_READ: begin
                  rsp_beats_q <= 2'd2;
                  rsp_valid_q <= 1'b1;
                  state_q     <= S_RECEIVE;
                end
                OP_RULE_WRITE: begin
                  commit_q    <= 1'b1;
                  commit_slot <= address[4:0];
                  rsp_valid_q <= 1'b1;
                  state_q     <= S_RECEIVE;
                end
                OP_TABLE_READ, OP_TABLE_WRITE:      state_q <= S_TABLE_WAIT;
                OP_COUNTER_READ, OP_COUNTER_CLEAR:  state_q <= S_COUNT_ACK;
                OP_TABLE_CLEAR:                     state_q <= S_CLEAR_WAIT;
                default:                            state_q <= S_INJECT;
              endcase
            end
          end
        end

        S_TABLE_WAIT: begin
          if (!core_running) begin
            rsp_data_q[0] <= response_header(ST_CORE_RESET);
            rsp_valid_q   <= 1'b1;
            state_q       <= S_RECEIVE;
          end else if (dbg_fire)
            state_q <= S_TABLE_ACK;
        end

        S_TABLE_ACK: begin
          if (!core_running) begin
            rsp_data_q[0] <= response_header(ST_CORE_RESET);
            rsp_valid_q   <= 1'b1;
            state_q       <= S_RECEIVE;
          end else if (dbg_idle) begin
            rsp_data_q[1] <= dbg_rdata[63:0];
            rsp_data_q[2] <= dbg_rdata[127:64];
            rsp_beats_q   <= dbg_write ? 2'd1 : 2'd3;
            state_q       <= S_CONFIRM;
          end
        end

        S_COUNT_ACK: begin
          if (!core_running) begin
            rsp_data_q[0] <= response_header(ST_CORE_RESET);
            rsp_valid_q   <= 1'b1;
            state_q       <= S_RECEIVE;
          end else if (cnt_idle) begin
            rsp_data_q[1] <= cnt_rdata;
            rsp_beats_q   <= 2'd2;
            state_q       <= S_CONFIRM;
          end
        end

        // wait for the running clear, start one, see it begin and end
        S_CLEAR_WAIT, S_CLEAR_START, S_CLEAR_RUN: begin
          if (!core_running) begin
            rsp_data_q[0] <= response_header(ST_CORE_RESET);
            rsp_valid_q   <= 1'b1;
            state_q       <= S_RECEIVE;
          end else if (state_q == S_CLEAR_WAIT) begin
            if (clear_fire)
              state_q <= S_CLEAR_START;
          end else if (state_q == S_CLEAR_START) begin
            if (ctx_clear_busy)
              state_q <= S_CLEAR_RUN;
          end else if (!ctx_clear_busy) begin
            state_q <= S_CONFIRM;
          end
        end

        // A transmit buffer takes the request one core edge after the toggle, which may be the
        // first edge of a core reset, so the answer waits one fab cycle more.
        S_INJECT, S_INJECT_SENT: begin
          if (!core_running) begin
            rsp_data_q[0] <= response_header(ST_CORE_RESET);
            rsp_valid_q   <= 1'b1;
            state_q       <= S_RECEIVE;
          end else if (state_q == S_INJECT) begin
            state_q <= S_INJECT_SENT;
          end else begin
            state_q <= S_CONFIRM;
          end
        end

        // Answer one fab cycle after the core side looked done. The core units can see their
        // reset one fab edge before core_running does, and it clears their acknowledge toggles
        // and read data, so an access that a core reset interrupts can look finished here.
        default: begin
          if (!core_running) begin
            rsp_data_q[0] <= response_header(ST_CORE_RESET);
            rsp_beats_q   <= 2'd1;
          end
          rsp_valid_q <= 1'b1;
          state_q     <= S_RECEIVE;
        end
      endcase
    end
  end

  // Accept beats only while idle, with the core out of reset and no core request left over from before a fab reset.
  logic tready_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      tready_q <= 1'b0;
    else
      tready_q <= core_running && dbg_idle && cnt_idle && !(accept && s_tlast) &&
                  (state_q == S_RECEIVE) && !(beat_valid_q && beat_last_q);
  end

  assign s_tready = tready_q & core_running & rst_n;

  // link control outputs
  for (genvar d = 0; d < 2; d++) begin : g_link
    assign link_control[d] = {22'd0, link_control_q[d]};
  end

  // rule slots, loaded whole from the staging registers on one gated edge
  logic [16:0]  commit_control;
  logic [191:0] commit_value;
  logic [191:0] commit_mask;
  logic [63:0]  commit_rewrite;

  // Feed zeros while in reset, so that the gated slots clear without a reset term on every flop.
  assign commit_control = rst_n ? operand_q : '0;
  assign commit_value   = rst_n ? {stage_q[3], stage_q[2], stage_q[1]} : '0;
  assign commit_mask    = rst_n ? {stage_q[6], stage_q[5], stage_q[4]} : '0;
  assign commit_rewrite = rst_n ? stage_q[7] : '0;

  for (genvar d = 0; d < 2; d++) begin : g_direction
    for (genvar s = 0; s < RULES; s++) begin : g_slot
      logic         slot_clk;
      logic [16:0]  control_q;
      logic [191:0] value_q;
      logic [191:0] mask_q;
      logic [63:0]  rewrite_q;

      fcj_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      ((commit_q && commit_slot == 5'(16 * d + s)) || !rst_n),
        .test_enable (scan_en),
        .gclk        (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        control_q <= commit_control;
        value_q   <= commit_value;
        mask_q    <= commit_mask;
        rewrite_q <= commit_rewrite;
      end

      assign rule_control[d][s] = {15'd0, control_q};
      assign rule_value[d][s]   = value_q;
      assign rule_mask[d][s]    = mask_q;
      assign rule_rewrite[d][s] = rewrite_q;
    end
  end

endmodule
