// Thionville-FCJ definitions

package fcj_pkg;

  // directions
  localparam int DIR_AB = 0;
  localparam int DIR_BA = 1;

  // ordered sets: K28.5 in bits 31:24, flagged by ctrl bit 3 of the word
  localparam logic [3:0]  CTRL_OS    = 4'b1000;
  localparam logic [7:0]  K28_5      = 8'hBC;
  localparam logic [31:0] OS_IDLE    = 32'hBC95B5B5;
  localparam logic [31:0] OS_ARBFF   = 32'hBC94FFFF;
  localparam logic [31:0] OS_RRDY    = 32'hBC954A4A;
  localparam logic [31:0] OS_NOS     = 32'hBC55BF45;
  localparam logic [31:0] OS_OLS     = 32'hBC358A55;
  localparam logic [31:0] OS_LR      = 32'hBC49BF49;
  localparam logic [31:0] OS_LRR     = 32'hBC35BF49;
  localparam logic [31:0] OS_SOFI2   = 32'hBCB55555;
  localparam logic [31:0] OS_SOFN2   = 32'hBCB53535;
  localparam logic [31:0] OS_SOFI3   = 32'hBCB55656;
  localparam logic [31:0] OS_SOFN3   = 32'hBCB53636;
  localparam logic [31:0] OS_SOFF    = 32'hBCB55858;
  localparam logic [31:0] OS_EOFT    = 32'hBC957575;
  localparam logic [31:0] OS_EOFN    = 32'hBC95D5D5;
  localparam logic [31:0] OS_EOFA    = 32'hBC95F5F5;

  // frame header fields
  localparam logic [7:0]  RCTL_ABTS   = 8'h81;
  localparam logic [7:0]  RCTL_BA_ACC = 8'h84;
  localparam logic [7:0]  RCTL_BA_RJT = 8'h85;
  localparam int          FCTL_EXCHANGE_CONTEXT = 23;
  localparam int          FCTL_SEQUENCE_CONTEXT = 22;
  localparam int          FCTL_FIRST_SEQUENCE   = 21;
  localparam int          FCTL_LAST_SEQUENCE    = 20;
  localparam int          FCTL_END_SEQUENCE     = 19;
  localparam int          FCTL_SEQUENCE_INITIATIVE = 16;
  localparam int          HEADER_WORDS = 6;
  localparam int          MAX_FRAME_WORDS = 537;

  // one PCS cycle: two words, word 0 in bits 31:0 with ctrl 3:0
  typedef struct packed {
    logic [1:0]  lane_valid;
    logic [1:0]  error;
    logic [7:0]  ctrl;
    logic [63:0] data;
  } pair_t;

  // rule actions
  localparam logic [2:0] ACT_COUNT   = 3'd0;
  localparam logic [2:0] ACT_REWRITE = 3'd1;
  localparam logic [2:0] ACT_CREDIT  = 3'd2;
  localparam logic [2:0] ACT_REORDER = 3'd3;
  localparam logic [2:0] ACT_ABTS    = 3'd4;

  // rule conditions on the tracked exchange
  localparam logic [1:0] COND_ANY      = 2'd0;
  localparam logic [1:0] COND_NEW      = 2'd1;
  localparam logic [1:0] COND_KNOWN    = 2'd2;
  localparam logic [1:0] COND_ABORTING = 2'd3;

  // rule control word
  typedef struct packed {
    logic [14:0] reserved;
    logic [7:0]  param;
    logic [2:0]  rewrite_word;
    logic [1:0]  condition;
    logic [2:0]  action;
    logic        enable;
  } rule_control_t;

  // per-direction link control word
  typedef struct packed {
    logic [21:0] reserved;
    logic        fill_two;
    logic        track_enable;
    logic [7:0]  bb_credit;
  } link_control_t;

  // lookup request, jam engine to context engine
  typedef struct packed {
    logic [39:0] key;
    logic [8:0]  set;
    logic        responder;
    logic [7:0]  r_ctl;
    logic [7:0]  type_code;
    logic [15:0] rx_id;
    logic [7:0]  seq_id;
    logic [15:0] seq_cnt;
    logic        first_sequence;
    logic        last_sequence;
    logic        end_sequence;
    logic        rule_hit;
    logic [3:0]  rule_index;
    logic [2:0]  rule_action;
    logic [1:0]  rule_condition;
    logic        rule_admissible;
    logic [3:0]  frame_id;
  } ctx_request_t;

  // lookup response, context engine to jam engine
  typedef struct packed {
    logic        hit;
    logic        allocated;
    logic        evicted;
    logic        unexpected;
    logic        act;
    logic [2:0]  action;
    logic [3:0]  rule_index;
    logic [3:0]  frame_id;
    logic [2:0]  state;
  } ctx_response_t;

  // event sources
  localparam int EV_SOURCES     = 11;
  localparam int EV_SRC_PARSER  = 0;
  localparam int EV_SRC_JAM     = 2;
  localparam int EV_SRC_EDITOR  = 4;
  localparam int EV_SRC_CONTEXT = 6;
  localparam int EV_SRC_RX      = 7;
  localparam int EV_SRC_TX      = 9;

  // event codes
  localparam logic [7:0] EV_CRC_ERROR       = 8'h01;
  localparam logic [7:0] EV_UNTRACKED       = 8'h02;
  localparam logic [7:0] EV_CLEAR_PASS      = 8'h03;
  localparam logic [7:0] EV_RULE_ACTION     = 8'h04;
  localparam logic [7:0] EV_ABTS_DROP       = 8'h05;
  localparam logic [7:0] EV_UNEXPECTED      = 8'h06;
  localparam logic [7:0] EV_RESTORE         = 8'h07;
  localparam logic [7:0] EV_HIT_BAD_CRC     = 8'h08;
  localparam logic [7:0] EV_HOLD_REFUSED    = 8'h09;
  localparam logic [7:0] EV_FRAME_CUT       = 8'h0A;
  localparam logic [7:0] EV_ECC_CORRECTED   = 8'h10;
  localparam logic [7:0] EV_ECC_UNCORRECTED = 8'h11;
  localparam logic [7:0] EV_OVERFLOW        = 8'h12;
  localparam logic [7:0] EV_CODE_ERROR      = 8'h13;
  localparam logic [7:0] EV_LOST            = 8'h20;

  // CRC-32 of IEEE 802.3 over one word, bits 31:24 first, each byte LSB first
  function automatic logic [31:0] crc32_word(input logic [31:0] state, input logic [31:0] word);
    logic [31:0] c;
    logic [7:0]  b;
    c = state;
    for (int byte_index = 3; byte_index >= 0; byte_index--) begin
      b = word[byte_index*8 +: 8];
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (c[0] ^ b[bit_index])
          c = (c >> 1) ^ 32'hEDB88320;
        else
          c = c >> 1;
      end
    end
    return c;
  endfunction

  // CRC word as sent: complemented, least significant byte in bits 31:24
  function automatic logic [31:0] crc32_final(input logic [31:0] state);
    logic [31:0] c;
    c = ~state;
    return {c[7:0], c[15:8], c[23:16], c[31:24]};
  endfunction

endpackage
