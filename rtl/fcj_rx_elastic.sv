// Receive elastic buffer

module fcj_rx_elastic
  import fcj_pkg::*;
(
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [63:0] phy_data,
  input  logic [7:0]  phy_ctrl,
  input  logic        phy_valid,
  input  logic        inject_toggle,
  input  logic        inject_double,
  output logic        rd_valid,
  output pair_t       rd_pair,
  output logic        rd_cut,
  output logic        ev_valid,
  output logic [7:0]  ev_code,
  output logic [47:0] ev_data
);

  logic unused_scan_en;

  assign unused_scan_en = scan_en;

  logic       wr_run;
  logic       wr_active;
  logic       wr_zero;
  logic       rd_run;
  logic [5:0] rd_gray_sync;

  fcj_elastic_reset u_wr_reset (
    .clk               (wr_clk),
    .rst_n             (wr_rst_n),
    .scan_mode         (scan_mode),
    .peer_run_in       (rd_run),
    .peer_pointer_zero (rd_gray_sync == 6'd0),
    .run_out           (wr_run),
    .active            (wr_active),
    .zero_pointer      (wr_zero)
  );

  // Register the port
  logic        in_valid;
  logic [63:0] in_data;
  logic [7:0]  in_ctrl;

  always_ff @(posedge wr_clk) begin
    in_data <= phy_data;
    in_ctrl <= phy_ctrl;
    if (!wr_active)
      in_valid <= 1'b0;
    else
      in_valid <= phy_valid;
  end

  // Classify both words
  logic [1:0]       class_error;
  logic [1:0]       class_fill;
  logic [1:0][2:0]  class_sequence;
  logic [1:0]       class_sof;
  logic [1:0]       class_eof;
  logic [1:0]       unused_class_os;
  logic [1:0]       unused_class_rrdy;

  for (genvar lane = 0; lane < 2; lane++) begin : g_class
    fcj_word_class u_class (
      .data        (in_data[lane*32 +: 32]),
      .ctrl        (in_ctrl[lane*4 +: 4]),
      .code_error  (class_error[lane]),
      .ordered_set (unused_class_os[lane]),
      .fill        (class_fill[lane]),
      .sequence_id (class_sequence[lane]),
      .sof         (class_sof[lane]),
      .eof         (class_eof[lane]),
      .rrdy        (unused_class_rrdy[lane])
    );
  end

  logic             cl_valid;
  logic [63:0]      cl_data;
  logic [7:0]       cl_ctrl;
  logic [1:0]       cl_error;
  logic [1:0]       cl_fill;
  logic [1:0][2:0]  cl_sequence;
  logic [1:0]       cl_sof;
  logic [1:0]       cl_eof;
  logic [1:0]       cl_data_word;

  always_ff @(posedge wr_clk) begin
    cl_data <= in_data;
    cl_ctrl <= in_ctrl;
    for (int lane = 0; lane < 2; lane++) begin
      cl_error[lane]     <= class_error[lane];
      cl_fill[lane]      <= class_fill[lane] && !class_error[lane];
      cl_sequence[lane]  <= class_error[lane] ? 3'd0 : class_sequence[lane];
      cl_sof[lane]       <= class_sof[lane] && !class_error[lane];
      cl_eof[lane]       <= class_eof[lane] && !class_error[lane];
      cl_data_word[lane] <= (in_ctrl[lane*4 +: 4] == 4'b0000);
    end
    if (!wr_active)
      cl_valid <= 1'b0;
    else
      cl_valid <= in_valid;
  end

  // Decide which words to keep. A primitive sequence is kept only when it changes, and the
  // first fill word after one is kept as the marker that ends the sequence downstream.
  logic [2:0]       last_sequence;
  logic             in_frame;
  logic [1:0]       keep;
  logic [2:0]       last_sequence_next;
  logic             in_frame_next;

  always_comb begin
    last_sequence_next = last_sequence;
    in_frame_next      = in_frame;
    for (int lane = 0; lane < 2; lane++) begin
      keep[lane]              = 1'b0;
      if (cl_valid) begin
        if (cl_error[lane])
          keep[lane] = 1'b1;
        else if (cl_fill[lane])
          keep[lane] = (last_sequence_next != 3'd0);
        else if (cl_sequence[lane] != 3'd0)
          keep[lane] = (cl_sequence[lane] != last_sequence_next);
        else if (cl_sof[lane])
          keep[lane] = 1'b1;
        else if (cl_eof[lane])
          keep[lane] = in_frame_next;
        else if (cl_data_word[lane])
          keep[lane] = in_frame_next;
        else
          keep[lane] = 1'b1;

        last_sequence_next = cl_sequence[lane];
        if (cl_sof[lane])
          in_frame_next = 1'b1;
        else if (cl_eof[lane])
          in_frame_next = 1'b0;
      end
    end
  end

  logic             entry_valid;
  logic [1:0][38:0] entry_info;

  always_ff @(posedge wr_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      entry_info[lane] <= {cl_sof[lane], keep[lane], cl_error[lane], cl_ctrl[lane*4 +: 4], cl_data[lane*32 +: 32]};
    end
    if (!wr_active) begin
      entry_valid   <= 1'b0;
      last_sequence <= 3'd0;
      in_frame      <= 1'b0;
    end else begin
      entry_valid   <= |keep;
      last_sequence <= last_sequence_next;
      in_frame      <= in_frame_next;
    end
  end

  logic write_enable;

  // Take error injection requests from the configuration side
  logic [1:0] inject_sync;
  logic       inject_seen;
  logic       inject_request;
  logic       inject_pending;
  logic       inject_two;

  fcj_sync #(.WIDTH(2)) u_inject_sync (
    .clk (wr_clk),
    .d   ({inject_double, inject_toggle}),
    .q   (inject_sync)
  );

  // Act one cycle after the toggle, so that the double flag has settled
  always_ff @(posedge wr_clk) begin
    inject_seen <= inject_sync[0];
    if (!wr_active) begin
      inject_request <= 1'b0;
      inject_pending <= 1'b0;
      inject_two     <= 1'b0;
    end else begin
      inject_request <= inject_sync[0] ^ inject_seen;
      if (inject_request) begin
        inject_pending <= 1'b1;
        inject_two     <= inject_sync[1];
      end else if (write_enable) begin
        inject_pending <= 1'b0;
      end
    end
  end

  // Encode the lanes
  logic [1:0][45:0] entry_code;

  for (genvar lane = 0; lane < 2; lane++) begin : g_encode
    fcj_secded_encode u_encode (
      .info (entry_info[lane]),
      .code (entry_code[lane])
    );
  end

  // Check for room
  logic [5:0] wr_bin;
  logic [5:0] wr_gray;
  logic [5:0] rd_bin_sync;
  logic       full;
  logic       overflow_toggle;

  assign full         = (wr_bin[5] != rd_bin_sync[5]) && (wr_bin[4:0] == rd_bin_sync[4:0]);
  assign write_enable = entry_valid && !full;

  always_ff @(posedge wr_clk) begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      rd_bin_sync[bit_index] <= ^(rd_gray_sync >> bit_index);
    end
  end

  // Present the write to the macros
  logic             mem_wen;
  logic [4:0]       mem_waddr;
  logic [1:0][45:0] mem_wdata;

  always_ff @(posedge wr_clk) begin
    mem_waddr    <= wr_bin[4:0];
    mem_wdata[1] <= entry_code[1];
    mem_wdata[0] <= entry_code[0] ^ {44'd0, inject_pending && inject_two, inject_pending};
    if (!wr_active)
      mem_wen <= 1'b0;
    else
      mem_wen <= write_enable;
  end

  // Advance the pointer. It is published one cycle later, with the write into the macro.
  always_ff @(posedge wr_clk) begin
    if (wr_zero) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else begin
      if (wr_active && write_enable)
        wr_bin <= wr_bin + 6'd1;
      wr_gray <= wr_bin ^ (wr_bin >> 1);
    end
  end

  // Report a dropped entry
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n)
      overflow_toggle <= 1'b0;
    else if (wr_active && entry_valid && full)
      overflow_toggle <= !overflow_toggle;
  end

  // Storage, one macro per lane
  logic [4:0]       mem_raddr;
  logic             mem_ren;
  logic [1:0][45:0] mem_rdata;

  fcj_regfile_32x46 u_lane0 (
    .wclk  (wr_clk),
    .wen   (mem_wen),
    .waddr (mem_waddr),
    .wdata (mem_wdata[0]),
    .rclk  (rd_clk),
    .ren   (mem_ren),
    .raddr (mem_raddr),
    .rdata (mem_rdata[0])
  );

  fcj_regfile_32x46 u_lane1 (
    .wclk  (wr_clk),
    .wen   (mem_wen),
    .waddr (mem_waddr),
    .wdata (mem_wdata[1]),
    .rclk  (rd_clk),
    .ren   (mem_ren),
    .raddr (mem_raddr),
    .rdata (mem_rdata[1])
  );

  logic       rd_active;
  logic       rd_zero;
  logic [5:0] wr_gray_sync;
  logic [5:0] rd_bin;
  logic [5:0] rd_bin_next;

  fcj_elastic_reset u_rd_reset (
    .clk               (rd_clk),
    .rst_n             (rd_rst_n),
    .scan_mode         (scan_mode),
    .peer_run_in       (wr_run),
    .peer_pointer_zero (wr_gray_sync == 6'd0),
    .run_out           (rd_run),
    .active            (rd_active),
    .zero_pointer      (rd_zero)
  );

  // Cross the pointers
  fcj_sync #(.WIDTH(6)) u_wr_pointer_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  logic [5:0] rd_gray;

  fcj_sync #(.WIDTH(6)) u_rd_pointer_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  // Read whenever the buffer holds an entry
  assign mem_ren     = rd_active && (rd_gray != wr_gray_sync);
  assign mem_raddr   = rd_bin[4:0];
  assign rd_bin_next = rd_bin + 6'd1;

  always_ff @(posedge rd_clk) begin
    if (rd_zero) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (mem_ren) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // Register the macro output
  logic             read_valid;
  logic             raw_valid;
  logic [1:0][45:0] raw_code;

  always_ff @(posedge rd_clk) begin
    raw_code <= mem_rdata;
    if (!rd_active) begin
      read_valid <= 1'b0;
      raw_valid  <= 1'b0;
    end else begin
      read_valid <= mem_ren;
      raw_valid  <= read_valid;
    end
  end

  // Decode and correct
  logic [1:0][38:0] fixed_info;
  logic [1:0][6:0]  syndrome;
  logic [1:0]       corrected;
  logic [1:0]       uncorrectable;
  logic [1:0]       lane_present;
  logic [1:0]       lane_eof;
  logic [1:0]       unused_lane_fill;
  logic [1:0][2:0]  unused_lane_sequence;
  logic [1:0]       unused_lane_sof;
  logic [1:0]       unused_lane_os;
  logic [1:0]       unused_lane_rrdy;
  logic [1:0]       unused_lane_error;

  for (genvar lane = 0; lane < 2; lane++) begin : g_decode
    fcj_secded_decode u_decode (
      .code          (raw_code[lane]),
      .info          (fixed_info[lane]),
      .syndrome      (syndrome[lane]),
      .corrected     (corrected[lane]),
      .uncorrectable (uncorrectable[lane])
    );

    fcj_word_class u_class (
      .data        (fixed_info[lane][31:0]),
      .ctrl        (fixed_info[lane][35:32]),
      .code_error  (unused_lane_error[lane]),
      .ordered_set (unused_lane_os[lane]),
      .fill        (unused_lane_fill[lane]),
      .sequence_id (unused_lane_sequence[lane]),
      .sof         (unused_lane_sof[lane]),
      .eof         (lane_eof[lane]),
      .rrdy        (unused_lane_rrdy[lane])
    );

    assign lane_present[lane] = fixed_info[lane][37] || uncorrectable[lane];
  end

  // Drive the output pair
  logic [1:0] out_sof;
  logic [1:0] out_eof;

  always_ff @(posedge rd_clk) begin
    rd_pair.data       <= {fixed_info[1][31:0], fixed_info[0][31:0]};
    rd_pair.ctrl       <= {fixed_info[1][35:32], fixed_info[0][35:32]};
    rd_pair.error      <= {fixed_info[1][36], fixed_info[0][36]} | uncorrectable;
    rd_pair.lane_valid <= lane_present;
    out_sof            <= lane_present & {fixed_info[1][38], fixed_info[0][38]} & ~uncorrectable;
    out_eof            <= lane_present & lane_eof & ~uncorrectable;
    if (!rd_active)
      rd_valid <= 1'b0;
    else
      rd_valid <= raw_valid && (|lane_present);
  end

  // Follow frames on the output, so that a reset can say whether it cut one
  logic in_frame_out;
  logic in_frame_out_next;
  logic rd_active_q;

  always_comb begin
    in_frame_out_next = in_frame_out;
    if (rd_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (out_sof[lane])
          in_frame_out_next = 1'b1;
        else if (out_eof[lane])
          in_frame_out_next = 1'b0;
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_active_q  <= 1'b0;
      in_frame_out <= 1'b0;
      rd_cut       <= 1'b0;
    end else begin
      rd_active_q  <= rd_active;
      in_frame_out <= rd_active && in_frame_out_next;
      rd_cut       <= rd_active_q && !rd_active && in_frame_out_next;
    end
  end

  // Bring the overflow toggle across. The change is delayed three cycles so that a write-side
  // reset, which also clears the toggle, has made the read side inactive before it is judged.
  logic       overflow_sync;
  logic       overflow_seen;
  logic [2:0] overflow_delay;

  fcj_sync #(.WIDTH(1)) u_overflow_sync (
    .clk (rd_clk),
    .d   (overflow_toggle),
    .q   (overflow_sync)
  );

  always_ff @(posedge rd_clk) begin
    overflow_seen <= overflow_sync;
    if (!rd_rst_n)
      overflow_delay <= '0;
    else
      overflow_delay <= {overflow_delay[1:0], overflow_sync ^ overflow_seen};
  end

  // Report ECC results and overflow
  logic [2:0]       event_pulse;
  logic [2:0][39:0] event_detail;

  always_ff @(posedge rd_clk) begin
    if (!rd_active) begin
      event_pulse <= '0;
    end else begin
      event_pulse[0] <= raw_valid && (|corrected);
      event_pulse[1] <= raw_valid && (|uncorrectable);
      event_pulse[2] <= overflow_delay[2];
    end
    event_detail[0] <= {16'd0, 1'b0, syndrome[1], 1'b0, syndrome[0], 6'd0, corrected};
    event_detail[1] <= {16'd0, 1'b0, syndrome[1], 1'b0, syndrome[0], 6'd0, uncorrectable};
    event_detail[2] <= '0;
  end

  fcj_event_pick #(
    .KINDS (3)
  ) u_events (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .codes    ({fcj_pkg::EV_OVERFLOW, fcj_pkg::EV_ECC_UNCORRECTED, fcj_pkg::EV_ECC_CORRECTED}),
    .pulse    (event_pulse),
    .detail   (event_detail),
    .ev_valid (ev_valid),
    .ev_code  (ev_code),
    .ev_data  (ev_data)
  );

endmodule
