// Frame parser

module fcj_parser
  import fcj_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             rx_valid,
  input  pair_t            rx_pair,
  input  logic             rx_cut,
  output logic             out_valid,
  output pair_t            out_pair,
  output logic [1:0]       out_sof,
  output logic [1:0]       out_eof,
  output logic [1:0]       out_rrdy,
  output logic [3:0]       out_frame_id,
  output logic             hdr_valid,
  output logic [5:0][31:0] hdr_words,
  output logic [3:0]       hdr_frame_id,
  output logic             eof_valid,
  output logic [3:0]       eof_frame_id,
  output logic             eof_crc_ok,
  output logic [1:0]       rrdy_count,
  output logic             ev_valid,
  output logic [7:0]       ev_code,
  output logic [47:0]      ev_data
);

  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;

  // Register running over a frame and its CRC word, which leaves a fixed residue when good
  localparam logic [31:0] CRC_RESIDUE = crc32_word(crc32_word(CRC_INIT, 32'd0), crc32_final(crc32_word(CRC_INIT, 32'd0)));

  // The CRC register after one word from CRC_INIT with a zero word
  localparam logic [31:0] CRC_INIT_STEP = crc32_word(CRC_INIT, 32'd0);

  // The CRC step is linear, so the register's advance over zero words and each word's own
  // contribution are flat XOR matrices, one row mask per result bit
  function automatic logic [32*32-1:0] state_rows(input int steps);
    logic [31:0] result;
    for (int j = 0; j < 32; j++) begin
      result = 32'd1 << j;
      for (int step = 0; step < steps; step++) begin
        result = crc32_word(result, 32'd0);
      end
      for (int i = 0; i < 32; i++) begin
        state_rows[i*32 + j] = result[i];
      end
    end
  endfunction

  function automatic logic [32*64-1:0] word_rows(input int words);
    logic [63:0] input_bits;
    logic [31:0] result;
    for (int j = 0; j < 64; j++) begin
      input_bits = 64'd1 << j;
      result     = crc32_word(32'd0, input_bits[31:0]);
      if (words == 2)
        result = crc32_word(result, input_bits[63:32]);
      for (int i = 0; i < 32; i++) begin
        word_rows[i*64 + j] = (words == 2 || j < 32) ? result[i] : 1'b0;
      end
    end
  endfunction

  localparam logic [32*32-1:0] STEP_ONE = state_rows(1);
  localparam logic [32*32-1:0] STEP_TWO = state_rows(2);
  localparam logic [32*64-1:0] WORD_ONE = word_rows(1);
  localparam logic [32*64-1:0] WORD_TWO = word_rows(2);

  // Classify the input words
  logic [1:0] class_error;
  logic [1:0] class_sof;
  logic [1:0] class_eof;
  logic [1:0] class_rrdy;
  logic [1:0] unused_class_os;
  logic [1:0] unused_class_fill;
  logic [1:0][2:0] unused_class_sequence;

  for (genvar lane = 0; lane < 2; lane++) begin : g_class
    fcj_word_class u_class (
      .data        (rx_pair.data[lane*32 +: 32]),
      .ctrl        (rx_pair.ctrl[lane*4 +: 4]),
      .code_error  (class_error[lane]),
      .ordered_set (unused_class_os[lane]),
      .fill        (unused_class_fill[lane]),
      .sequence_id (unused_class_sequence[lane]),
      .sof         (class_sof[lane]),
      .eof         (class_eof[lane]),
      .rrdy        (class_rrdy[lane])
    );
  end

  logic       a_valid;
  logic       a_cut;
  pair_t      a_pair;
  logic [1:0] a_present;
  logic [1:0] a_error;
  logic [1:0] a_sof;
  logic [1:0] a_eof;
  logic [1:0] a_rrdy;

  logic [1:0] in_present;
  logic [1:0] in_error;

  assign in_present = rx_pair.lane_valid;
  assign in_error   = rx_pair.error;

  always_ff @(posedge clk) begin
    a_pair    <= rx_pair;
    a_present <= in_present;
    a_error   <= in_present & (in_error | class_error);
    a_sof     <= in_present & ~in_error & class_sof;
    a_eof     <= in_present & ~in_error & class_eof;
    a_rrdy    <= in_present & ~in_error & class_rrdy;
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_cut   <= 1'b0;
    end else begin
      a_valid <= rx_valid;
      a_cut   <= rx_cut && !rx_valid;
    end
  end

  // Follow the frame through both lanes. Position counts the words after the SOF, so that a
  // header completes on the seventh, and a frame of fewer than seven has no CRC word.
  logic       in_frame;
  logic [2:0] position;
  logic [3:0] frame_id;
  logic       frame_error;

  logic       in_frame_next;
  logic [2:0] position_next;
  logic [3:0] frame_id_next;
  logic       frame_error_next;

  logic [1:0]      lane_crc;
  logic [1:0]      lane_header;
  logic [1:0][2:0] lane_header_index;
  logic [1:0]      lane_seventh;
  logic            frame_end;
  logic [3:0]      end_frame_id;
  logic            end_error;
  logic            end_short;
  logic            end_missing;
  logic            end_cut;
  logic            restart;
  logic            eof_before_restart;
  logic            second_end;
  logic [3:0]      second_end_id;
  logic            second_end_missing;
  logic [3:0]      pair_frame_id;

  always_comb begin
    in_frame_next      = in_frame;
    position_next      = position;
    frame_id_next      = frame_id;
    frame_error_next   = frame_error;
    lane_crc           = '0;
    lane_header        = '0;
    lane_header_index  = '0;
    lane_seventh       = '0;
    frame_end          = 1'b0;
    end_frame_id       = frame_id;
    end_error          = 1'b0;
    end_short          = 1'b0;
    end_missing        = 1'b0;
    end_cut            = 1'b0;
    restart            = 1'b0;
    eof_before_restart = 1'b0;
    second_end         = 1'b0;
    second_end_id      = frame_id;
    second_end_missing = 1'b0;

    // End an open frame cut by a reset
    if (a_cut && in_frame) begin
      frame_end     = 1'b1;
      end_cut       = 1'b1;
      end_error     = frame_error;
      in_frame_next = 1'b0;
    end

    // A pair ends at most two frames. The second is always the frame begun by an SOF in lane 0
    // and ended in lane 1, which has no words, so no header waits for its verdict and it is
    // only reported.
    for (int lane = 0; lane < 2; lane++) begin
      if (a_valid && a_present[lane]) begin
        if (a_sof[lane]) begin
          // An SOF inside a frame ends the open frame without its EOF
          if (in_frame_next && !frame_end) begin
            frame_end    = 1'b1;
            end_frame_id = frame_id_next;
            end_error    = frame_error_next;
            end_missing  = 1'b1;
          end else if (in_frame_next) begin
            second_end         = 1'b1;
            second_end_id      = frame_id_next;
            second_end_missing = 1'b1;
          end
          in_frame_next    = 1'b1;
          position_next    = 3'd0;
          frame_id_next    = frame_id_next + 4'd1;
          frame_error_next = 1'b0;
          restart          = 1'b1;
        end else if (in_frame_next && a_eof[lane]) begin
          if (!frame_end) begin
            frame_end          = 1'b1;
            end_frame_id       = frame_id_next;
            end_error          = frame_error_next;
            end_short          = (position_next != 3'd7);
            eof_before_restart = !restart;
          end else begin
            second_end    = 1'b1;
            second_end_id = frame_id_next;
          end
          in_frame_next = 1'b0;
        end else if (in_frame_next) begin
          lane_crc[lane] = 1'b1;
          if (a_error[lane])
            frame_error_next = 1'b1;
          if (position_next < 3'd6) begin
            lane_header[lane]       = 1'b1;
            lane_header_index[lane] = position_next;
          end
          if (position_next == 3'd6)
            lane_seventh[lane] = 1'b1;
          if (position_next != 3'd7)
            position_next = position_next + 3'd1;
        end
      end
    end
  end

  assign pair_frame_id = (a_sof != 2'b00) ? frame_id_next : frame_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame    <= 1'b0;
      position    <= 3'd0;
      frame_id    <= 4'd0;
      frame_error <= 1'b0;
    end else begin
      in_frame    <= in_frame_next;
      position    <= position_next;
      frame_id    <= frame_id_next;
      frame_error <= frame_error_next;
    end
  end

  logic             b_valid;
  pair_t            b_pair;
  logic [1:0]       b_sof;
  logic [1:0]       b_eof;
  logic [1:0]       b_rrdy;
  logic [3:0]       b_frame_id;
  logic [1:0]       b_crc;
  logic             b_restart;
  logic [1:0]       b_header;
  logic [1:0][2:0]  b_header_index;
  logic             b_seventh;
  logic [3:0]       b_current_id;
  logic             b_end;
  logic [3:0]       b_end_id;
  logic             b_end_error;
  logic             b_end_short;
  logic             b_end_missing;
  logic             b_end_cut;
  logic             b_eof_first;
  logic [1:0]       b_code_error;
  logic             b_second_end;
  logic [3:0]       b_second_id;
  logic             b_second_missing;

  // Register the frame view; a cut becomes an EOFa on the output
  always_ff @(posedge clk) begin
    b_pair         <= a_pair;
    b_sof          <= a_valid ? a_sof : 2'b00;
    b_eof          <= a_valid ? a_eof : 2'b00;
    b_rrdy         <= a_valid ? a_rrdy : 2'b00;
    b_frame_id     <= pair_frame_id;
    b_crc          <= lane_crc;
    b_restart      <= restart;
    b_header       <= lane_header;
    b_header_index <= lane_header_index;
    b_current_id   <= frame_id_next;
    b_end_id       <= end_frame_id;
    b_end_error    <= end_error;
    b_end_short    <= end_short;
    b_end_missing  <= end_missing;
    b_end_cut      <= end_cut;
    b_eof_first    <= eof_before_restart;
    b_second_id      <= second_end_id;
    b_second_missing <= second_end_missing;
    if (a_cut && in_frame) begin
      b_pair            <= '0;
      b_pair.lane_valid <= 2'b01;
      b_pair.ctrl       <= {4'b0000, CTRL_OS};
      b_pair.data       <= {32'd0, OS_EOFA};
      b_eof             <= 2'b01;
      b_frame_id        <= frame_id;
    end
    if (!rst_n) begin
      b_valid      <= 1'b0;
      b_seventh    <= 1'b0;
      b_end        <= 1'b0;
      b_code_error <= 2'b00;
      b_second_end <= 1'b0;
    end else begin
      b_valid      <= a_valid || (a_cut && in_frame);
      b_seventh    <= |lane_seventh;
      b_end        <= frame_end;
      b_code_error <= a_valid ? a_error : 2'b00;
      b_second_end <= second_end;
    end
  end

  // Drive the output stream
  always_ff @(posedge clk) begin
    out_pair     <= b_pair;
    out_sof      <= b_sof;
    out_eof      <= b_eof;
    out_rrdy     <= b_rrdy;
    out_frame_id <= b_frame_id;
    if (!rst_n) begin
      out_valid    <= 1'b0;
      rrdy_count   <= 2'd0;
      hdr_valid    <= 1'b0;
      hdr_frame_id <= 4'd0;
    end else begin
      out_valid    <= b_valid;
      rrdy_count   <= {1'b0, b_rrdy[0]} + {1'b0, b_rrdy[1]};
      hdr_valid    <= b_seventh;
      if (b_seventh)
        hdr_frame_id <= b_current_id;
    end
  end

  // Capture the header words, each behind its own clock gate
  for (genvar word = 0; word < 6; word++) begin : g_header
    logic        capture;
    logic        capture_clk;
    logic [31:0] header_word;

    assign capture = (b_header[0] && b_header_index[0] == 3'(word)) || (b_header[1] && b_header_index[1] == 3'(word));

    fcj_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gclk        (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      if (b_header[0] && b_header_index[0] == 3'(word))
        header_word <= b_pair.data[31:0];
      else
        header_word <= b_pair.data[63:32];
    end

    assign hdr_words[word] = header_word;
  end

  // Form each pair's CRC contribution
  logic [31:0] single_word;
  logic [1:0]  crc_count;

  assign single_word = b_crc[0] ? b_pair.data[31:0] : b_pair.data[63:32];
  assign crc_count   = {1'b0, b_crc[0]} + {1'b0, b_crc[1]};

  logic [31:0] c_single;
  logic [31:0] c_double;
  logic [31:0] c_restart_value;
  logic [1:0]  c_count;
  logic        c_restart;
  logic        c_end;
  logic        c_eof_first;
  logic [3:0]  c_end_id;
  logic        c_end_error;
  logic        c_end_short;
  logic        c_end_missing;
  logic        c_end_cut;
  logic        c_second_end;
  logic [3:0]  c_second_id;
  logic        c_second_missing;

  logic [31:0] single_part;
  logic [31:0] double_part;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      single_part[i] = ^(single_word & WORD_ONE[i*64 +: 32]);
      double_part[i] = ^(b_pair.data & WORD_TWO[i*64 +: 64]);
    end
  end

  always_ff @(posedge clk) begin
    c_single        <= single_part;
    c_double        <= double_part;
    c_restart_value <= b_crc[1] ? (CRC_INIT_STEP ^ single_part) : CRC_INIT;
    c_count         <= crc_count;
    c_eof_first     <= b_eof_first;
    c_end_id        <= b_end_id;
    c_end_error     <= b_end_error;
    c_end_short     <= b_end_short;
    c_end_missing   <= b_end_missing;
    c_end_cut       <= b_end_cut;
    c_second_id      <= b_second_id;
    c_second_missing <= b_second_missing;
    if (!rst_n) begin
      c_restart    <= 1'b0;
      c_end        <= 1'b0;
      c_second_end <= 1'b0;
    end else begin
      c_restart    <= b_valid && b_restart;
      c_end        <= b_end;
      c_second_end <= b_second_end;
    end
  end

  // Advance the CRC register; the frame's last value is taken before any restart in the pair
  logic [31:0] crc_state;
  logic [31:0] crc_stepped;
  logic [31:0] d_final;
  logic        d_end;
  logic [3:0]  d_end_id;
  logic        d_end_error;
  logic        d_end_short;
  logic        d_end_missing;
  logic        d_end_cut;
  logic        d_second_end;
  logic [3:0]  d_second_id;
  logic        d_second_missing;

  logic [31:0] advanced_one;
  logic [31:0] advanced_two;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      advanced_one[i] = ^(crc_state & STEP_ONE[i*32 +: 32]);
      advanced_two[i] = ^(crc_state & STEP_TWO[i*32 +: 32]);
    end
    case (c_count)
      2'd1:    crc_stepped = advanced_one ^ c_single;
      2'd2:    crc_stepped = advanced_two ^ c_double;
      default: crc_stepped = crc_state;
    endcase
  end

  always_ff @(posedge clk) begin
    if (c_restart)
      crc_state <= c_restart_value;
    else
      crc_state <= crc_stepped;
    d_final       <= (c_restart && !c_eof_first) ? crc_state : crc_stepped;
    d_end_id      <= c_end_id;
    d_end_error   <= c_end_error;
    d_end_short   <= c_end_short;
    d_end_missing <= c_end_missing;
    d_end_cut     <= c_end_cut;
    d_second_id      <= c_second_id;
    d_second_missing <= c_second_missing;
    if (!rst_n) begin
      d_end        <= 1'b0;
      d_second_end <= 1'b0;
    end else begin
      d_end        <= c_end;
      d_second_end <= c_second_end;
    end
  end

  // Give the verdict
  logic crc_match;

  assign crc_match = (d_final == CRC_RESIDUE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eof_valid    <= 1'b0;
      eof_frame_id <= 4'd0;
      eof_crc_ok   <= 1'b0;
    end else begin
      eof_valid <= d_end;
      if (d_end) begin
        eof_frame_id <= d_end_id;
        eof_crc_ok   <= crc_match && !d_end_error && !d_end_short && !d_end_missing && !d_end_cut;
      end
    end
  end

  // Report bad frames, cuts and code errors. The second frame of a pair is collected as a
  // kind of its own, because the first can raise the same code in the same cycle.
  logic [3:0]       event_pulse;
  logic [3:0][39:0] event_detail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pulse <= '0;
    end else begin
      event_pulse[0] <= d_end && !d_end_cut && !(crc_match && !d_end_error && !d_end_short && !d_end_missing);
      event_pulse[1] <= d_end && d_end_cut;
      event_pulse[2] <= |b_code_error;
      event_pulse[3] <= d_second_end;
    end
    event_detail[0] <= {28'd0, !crc_match, d_end_error, d_end_short, d_end_missing, 4'd0, d_end_id};
    event_detail[1] <= {32'd0, 4'd0, d_end_id};
    event_detail[2] <= {30'd0, 4'd0, b_frame_id, b_code_error};
    event_detail[3] <= {28'd0, 1'b1, 1'b0, !d_second_missing, d_second_missing, 4'd0, d_second_id};
  end

  fcj_event_pick #(
    .KINDS (4)
  ) u_events (
    .clk      (clk),
    .rst_n    (rst_n),
    .codes    ({fcj_pkg::EV_CRC_ERROR, fcj_pkg::EV_CODE_ERROR, fcj_pkg::EV_FRAME_CUT, fcj_pkg::EV_CRC_ERROR}),
    .pulse    (event_pulse),
    .detail   (event_detail),
    .ev_valid (ev_valid),
    .ev_code  (ev_code),
    .ev_data  (ev_data)
  );

endmodule
