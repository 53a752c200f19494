// Transmit elastic buffer

module fcj_tx_elastic
  import fcj_pkg::*;
(
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  pair_t       wr_pair,
  output logic        wr_ready,
  output logic [5:0]  wr_free,
  input  logic        fill_two,
  input  logic        inject_toggle,
  input  logic        inject_double,
  output logic [63:0] phy_data,
  output logic [7:0]  phy_ctrl,
  output logic        ev_valid,
  output logic [7:0]  ev_code,
  output logic [47:0] ev_data
);

  // Entries buffered before a frame may start without its EOF in the buffer
  localparam logic [5:0] START_ENTRIES = 6'd8;

  // Entries buffered above which two fill words are sent between frames
  localparam logic [5:0] HIGH_WATER = 6'd16;

  localparam logic [3:0] CTRL_ERROR = 4'b1111;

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

  // Accept a pair
  logic        accept;
  logic        ready_room;
  logic        acc_valid;
  pair_t       acc_pair;

  assign wr_ready = wr_active && ready_room;
  assign accept   = wr_valid && wr_ready;

  always_ff @(posedge wr_clk) begin
    acc_pair <= wr_pair;
    if (!wr_active)
      acc_valid <= 1'b0;
    else
      acc_valid <= accept;
  end

  logic [1:0]       acc_present;
  logic [1:0]       acc_error;
  logic [1:0][3:0]  acc_ctrl;
  logic [1:0][31:0] acc_data;

  assign acc_present = acc_pair.lane_valid;
  assign acc_error   = acc_pair.error;
  assign acc_ctrl    = acc_pair.ctrl;
  assign acc_data    = acc_pair.data;

  // Classify both words
  logic [1:0] class_sof;
  logic [1:0] class_eof;
  logic [1:0] unused_class_error;
  logic [1:0] unused_class_os;
  logic [1:0] unused_class_fill;
  logic [1:0][2:0] unused_class_sequence;
  logic [1:0] unused_class_rrdy;

  for (genvar lane = 0; lane < 2; lane++) begin : g_class
    fcj_word_class u_class (
      .data        (acc_data[lane]),
      .ctrl        (acc_ctrl[lane]),
      .code_error  (unused_class_error[lane]),
      .ordered_set (unused_class_os[lane]),
      .fill        (unused_class_fill[lane]),
      .sequence_id (unused_class_sequence[lane]),
      .sof         (class_sof[lane]),
      .eof         (class_eof[lane]),
      .rrdy        (unused_class_rrdy[lane])
    );
  end

  // Drop data words and EOFs outside a frame, which are the tail of a frame cut by a reset
  logic       in_frame;
  logic       in_frame_next;
  logic [1:0] keep;
  logic [1:0] keep_sof;
  logic [1:0] keep_eof;

  always_comb begin
    in_frame_next = in_frame;
    for (int lane = 0; lane < 2; lane++) begin
      keep[lane]     = 1'b0;
      keep_sof[lane] = 1'b0;
      keep_eof[lane] = 1'b0;
      if (acc_present[lane]) begin
        if (acc_error[lane]) begin
          keep[lane] = 1'b1;
        end else if (class_sof[lane]) begin
          keep[lane]     = 1'b1;
          keep_sof[lane] = 1'b1;
          in_frame_next  = 1'b1;
        end else if (class_eof[lane]) begin
          keep[lane]     = in_frame_next;
          keep_eof[lane] = in_frame_next;
          in_frame_next  = 1'b0;
        end else if (acc_ctrl[lane] == 4'b0000) begin
          keep[lane] = in_frame_next;
        end else begin
          keep[lane] = 1'b1;
        end
      end
    end
  end

  logic             entry_valid;
  logic             entry_eof;
  logic [1:0][38:0] entry_info;

  always_ff @(posedge wr_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      entry_info[lane] <= {keep_sof[lane], keep[lane], acc_error[lane], acc_ctrl[lane], acc_data[lane]};
    end
    entry_eof <= |keep_eof;
    if (!wr_active) begin
      entry_valid <= 1'b0;
      in_frame    <= 1'b0;
    end else begin
      entry_valid <= acc_valid;
      if (acc_valid)
        in_frame <= in_frame_next;
    end
  end

  // Take error injection requests; the configuration registers are timed with core_clk
  logic inject_seen;
  logic inject_request;
  logic inject_pending;
  logic inject_two;

  always_ff @(posedge wr_clk) begin
    inject_seen <= inject_toggle;
    if (!wr_active) begin
      inject_request <= 1'b0;
      inject_pending <= 1'b0;
      inject_two     <= 1'b0;
    end else begin
      inject_request <= inject_toggle ^ inject_seen;
      if (inject_request) begin
        inject_pending <= 1'b1;
        inject_two     <= inject_double;
      end else if (entry_valid) begin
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

  // Present the write to the macros
  logic             mem_wen;
  logic [4:0]       mem_waddr;
  logic [1:0][45:0] mem_wdata;
  logic [5:0]       wr_bin;
  logic [5:0]       wr_gray;
  logic [5:0]       eof_bin;
  logic [5:0]       eof_gray;

  always_ff @(posedge wr_clk) begin
    mem_waddr    <= wr_bin[4:0];
    mem_wdata[1] <= entry_code[1];
    mem_wdata[0] <= entry_code[0] ^ {44'd0, inject_pending && inject_two, inject_pending};
    if (!wr_active)
      mem_wen <= 1'b0;
    else
      mem_wen <= entry_valid;
  end

  // Advance the pointers and publish them with the write
  always_ff @(posedge wr_clk) begin
    if (wr_zero) begin
      wr_bin   <= '0;
      wr_gray  <= '0;
      eof_bin  <= '0;
      eof_gray <= '0;
    end else begin
      if (wr_active && entry_valid) begin
        wr_bin <= wr_bin + 6'd1;
        if (entry_eof)
          eof_bin <= eof_bin + 6'd1;
      end
      wr_gray  <= wr_bin ^ (wr_bin >> 1);
      eof_gray <= eof_bin ^ (eof_bin >> 1);
    end
  end

  // Count room from the accepted pairs, so that the pipeline never overfills the macros
  logic [5:0] accepted;
  logic [5:0] accepted_next;
  logic [5:0] rd_bin_sync;
  logic [5:0] used_next;

  assign accepted_next = accepted + {5'd0, accept};
  assign used_next     = accepted_next - rd_bin_sync;

  always_ff @(posedge wr_clk) begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      rd_bin_sync[bit_index] <= ^(rd_gray_sync >> bit_index);
    end
    if (wr_zero) begin
      accepted   <= '0;
      ready_room <= 1'b0;
      wr_free    <= '0;
    end else begin
      accepted   <= accepted_next;
      ready_room <= (used_next != 6'd32);
      wr_free    <= wr_active ? 6'd32 - used_next : 6'd0;
    end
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
  logic [5:0] eof_gray_sync;

  fcj_elastic_reset u_rd_reset (
    .clk               (rd_clk),
    .rst_n             (rd_rst_n),
    .scan_mode         (scan_mode),
    .peer_run_in       (wr_run),
    .peer_pointer_zero (wr_gray_sync == 6'd0 && eof_gray_sync == 6'd0),
    .run_out           (rd_run),
    .active            (rd_active),
    .zero_pointer      (rd_zero)
  );

  // Cross the pointers
  fcj_sync #(.WIDTH(12)) u_wr_pointer_sync (
    .clk (rd_clk),
    .d   ({eof_gray, wr_gray}),
    .q   ({eof_gray_sync, wr_gray_sync})
  );

  logic [5:0] rd_gray;

  fcj_sync #(.WIDTH(6)) u_rd_pointer_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  logic fill_two_sync;

  fcj_sync #(.WIDTH(1)) u_fill_two_sync (
    .clk (rd_clk),
    .d   (fill_two),
    .q   (fill_two_sync)
  );

  // Fetch into the skid queue while it has room for everything in flight
  logic [5:0] rd_bin;
  logic [5:0] rd_bin_next;
  logic [2:0] skid_count;
  logic       read_valid;
  logic       raw_valid;
  logic [2:0] in_flight;

  assign in_flight   = skid_count + {2'd0, read_valid} + {2'd0, raw_valid};
  assign mem_ren     = rd_active && (rd_gray != wr_gray_sync) && (in_flight < 3'd4);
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

  // Decode, correct and classify
  typedef struct packed {
    logic        valid;
    logic        error;
    logic        sof;
    logic        eof;
    logic        link_sequence;
    logic [3:0]  ctrl;
    logic [31:0] data;
  } lane_t;

  logic [1:0][38:0] fixed_info;
  logic [1:0][6:0]  unused_syndrome;
  logic [1:0]       corrected;
  logic [1:0]       uncorrectable;
  lane_t [1:0]      fetched;
  logic [1:0]       fetched_sof;
  logic [1:0]       fetched_eof;
  logic [1:0][2:0]  fetched_sequence;
  logic [1:0]       unused_fetched_error;
  logic [1:0]       unused_fetched_os;
  logic [1:0]       unused_fetched_fill;
  logic [1:0]       unused_fetched_rrdy;
  logic [1:0]       unused_fetched_mark;

  for (genvar lane = 0; lane < 2; lane++) begin : g_decode
    fcj_secded_decode u_decode (
      .code          (raw_code[lane]),
      .info          (fixed_info[lane]),
      .syndrome      (unused_syndrome[lane]),
      .corrected     (corrected[lane]),
      .uncorrectable (uncorrectable[lane])
    );

    fcj_word_class u_class (
      .data        (fixed_info[lane][31:0]),
      .ctrl        (fixed_info[lane][35:32]),
      .code_error  (unused_fetched_error[lane]),
      .ordered_set (unused_fetched_os[lane]),
      .fill        (unused_fetched_fill[lane]),
      .sequence_id (fetched_sequence[lane]),
      .sof         (fetched_sof[lane]),
      .eof         (fetched_eof[lane]),
      .rrdy        (unused_fetched_rrdy[lane])
    );

    assign unused_fetched_mark[lane] = fixed_info[lane][38];

    // An uncorrectable lane is sent as an error word
    always_comb begin
      fetched[lane].valid    = fixed_info[lane][37] || uncorrectable[lane];
      fetched[lane].error    = fixed_info[lane][36] || uncorrectable[lane];
      fetched[lane].sof      = fetched_sof[lane] && !fetched[lane].error;
      fetched[lane].eof      = fetched_eof[lane] && !fetched[lane].error;
      fetched[lane].link_sequence = (fetched_sequence[lane] != 3'd0) && !fetched[lane].error;
      fetched[lane].ctrl     = fixed_info[lane][35:32];
      fetched[lane].data     = fixed_info[lane][31:0];
    end
  end

  // Skid queue, head in slot 0
  lane_t [3:0][1:0] skid;
  logic             pop;

  always_ff @(posedge rd_clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (raw_valid && (3'(slot) == skid_count - {2'd0, pop}))
        skid[slot] <= fetched;
      else if (pop && slot < 3)
        skid[slot] <= skid[slot + 1];
    end
    if (!rd_active)
      skid_count <= '0;
    else
      skid_count <= skid_count - {2'd0, pop} + {2'd0, raw_valid};
  end

  // Measure the buffer and the frame ends in it
  logic [5:0] wr_bin_sync;
  logic [5:0] eof_written;
  logic [5:0] eof_taken;
  logic [5:0] buffered;
  logic       eof_waiting;
  logic [1:0] idle_cycles;
  logic [1:0] eof_pop;
  logic       sending_frame;
  logic [5:0] wr_gray_seen;
  logic [5:0] eof_gray_seen;

  logic [5:0] eof_written_early;

  // Delay the frame-end count one cycle more than the pointer, so that a counted EOF is
  // always behind the synchronized write pointer
  always_ff @(posedge rd_clk) begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      wr_bin_sync[bit_index]       <= ^(wr_gray_sync >> bit_index);
      eof_written_early[bit_index] <= ^(eof_gray_sync >> bit_index);
    end
    eof_written <= eof_written_early;
    wr_gray_seen  <= wr_gray_sync;
    eof_gray_seen <= eof_gray_sync;
    buffered      <= (wr_bin_sync - rd_bin) + {3'd0, in_flight};
  end

  assign eof_waiting = (eof_written != eof_taken);

  // Realign the frame-end count after a quiet spell, in case an uncorrectable lane hid an EOF
  always_ff @(posedge rd_clk) begin
    if (!rd_active) begin
      eof_taken   <= '0;
      idle_cycles <= '0;
    end else if (idle_cycles == 2'd3) begin
      eof_taken   <= eof_written;
      idle_cycles <= '0;
    end else begin
      eof_taken <= eof_taken + {4'd0, eof_pop};
      if (!sending_frame && in_flight == 3'd0 && rd_gray == wr_gray_sync && wr_gray_sync == wr_gray_seen && eof_gray_sync == eof_gray_seen && wr_bin_sync == rd_bin)
        idle_cycles <= idle_cycles + 2'd1;
      else
        idle_cycles <= '0;
    end
  end

  // Schedule the output words
  logic        discard;
  logic [2:0]  fill_count;
  logic        repeat_valid;
  logic [31:0] repeat_word;
  logic        lane0_done;
  logic [2:0]  fill_needed;
  logic        start_allowed;
  logic        primed;

  logic        frame_next;
  logic        discard_next;
  logic [2:0]  fill_count_next;
  logic        repeat_valid_next;
  logic [31:0] repeat_word_next;
  logic        lane0_done_next;
  logic [1:0][31:0] out_data;
  logic [1:0][3:0]  out_ctrl;
  logic        lane0_taken;
  logic        underrun;
  logic        sof_in_frame;

  assign fill_needed   = (fill_two_sync || buffered > HIGH_WATER) ? 3'd2 : 3'd6;
  // Start a frame only with the fetch pipeline primed, or with all that is visible fetched
  assign primed        = (in_flight >= 3'd3) || (rd_gray == wr_gray_sync);
  assign start_allowed = primed && (eof_waiting || (buffered >= START_ENTRIES && in_flight >= 3'd3));

  always_comb begin
    frame_next        = sending_frame;
    discard_next      = discard;
    fill_count_next   = fill_count;
    repeat_valid_next = repeat_valid;
    repeat_word_next  = repeat_word;
    lane0_done_next   = lane0_done;
    lane0_taken       = 1'b0;
    pop               = 1'b0;
    eof_pop           = 2'd0;
    underrun          = 1'b0;
    sof_in_frame      = 1'b0;

    for (int lane = 0; lane < 2; lane++) begin
      logic  available;
      logic  take;
      logic  send;
      lane_t word;

      word      = skid[0][lane];
      take      = 1'b0;
      send      = 1'b0;
      available = (skid_count != 3'd0) && ((lane == 0) ? !lane0_done : (lane0_done || lane0_taken));

      // A discarded word is dropped up to the end of its frame, but an SOF ends the discard
      if (!frame_next && discard_next && available) begin
        if (word.valid && word.sof) begin
          discard_next = 1'b0;
        end else begin
          take = 1'b1;
          if (word.valid && word.eof) begin
            discard_next = 1'b0;
            eof_pop      = eof_pop + 2'd1;
          end
        end
      end

      out_data[lane] = repeat_valid_next ? repeat_word_next : OS_IDLE;
      out_ctrl[lane] = CTRL_OS;

      if (take) begin
        if (fill_count_next != 3'd7)
          fill_count_next = fill_count_next + 3'd1;
      end else if (frame_next) begin
        if (!available) begin
          underrun        = 1'b1;
          out_data[lane]  = OS_EOFA;
          frame_next      = 1'b0;
          discard_next    = 1'b1;
          fill_count_next = 3'd0;
        end else if (!word.valid) begin
          take           = 1'b1;
          out_data[lane] = 32'd0;
          out_ctrl[lane] = CTRL_ERROR;
        end else if (word.sof) begin
          sof_in_frame    = 1'b1;
          out_data[lane]  = OS_EOFA;
          frame_next      = 1'b0;
          fill_count_next = 3'd0;
        end else begin
          take = 1'b1;
          send = 1'b1;
          if (word.eof) begin
            frame_next      = 1'b0;
            fill_count_next = 3'd0;
            eof_pop         = eof_pop + 2'd1;
          end
        end
      end else begin
        if (available && !word.valid) begin
          take = 1'b1;
        end else if (available && word.sof) begin
          if (fill_count_next >= fill_needed && start_allowed) begin
            take              = 1'b1;
            send              = 1'b1;
            frame_next        = 1'b1;
            repeat_valid_next = 1'b0;
          end
        end else if (available && word.eof) begin
          take    = 1'b1;
          eof_pop = eof_pop + 2'd1;
        end else if (available) begin
          take              = 1'b1;
          send              = 1'b1;
          repeat_valid_next = word.link_sequence;
          repeat_word_next  = word.data;
        end
        if (!frame_next && fill_count_next != 3'd7)
          fill_count_next = fill_count_next + 3'd1;
      end

      if (send) begin
        out_data[lane] = word.data;
        out_ctrl[lane] = word.error ? CTRL_ERROR : word.ctrl;
      end

      if (take) begin
        if (lane == 0) begin
          lane0_taken = 1'b1;
        end else begin
          pop             = 1'b1;
          lane0_done_next = 1'b0;
        end
      end else if (lane == 1 && lane0_taken) begin
        lane0_done_next = 1'b1;
      end
    end
  end

  // Drive the port. A frame in progress when the write side is reset is ended with EOFa.
  logic rd_active_q;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      phy_data      <= {OS_IDLE, OS_IDLE};
      phy_ctrl      <= {CTRL_OS, CTRL_OS};
      sending_frame <= 1'b0;
      discard       <= 1'b0;
      fill_count    <= '0;
      repeat_valid  <= 1'b0;
      repeat_word   <= OS_IDLE;
      lane0_done    <= 1'b0;
      rd_active_q   <= 1'b0;
    end else if (!rd_active) begin
      phy_data      <= {OS_IDLE, sending_frame ? OS_EOFA : OS_IDLE};
      phy_ctrl      <= {CTRL_OS, CTRL_OS};
      sending_frame <= 1'b0;
      discard       <= 1'b0;
      fill_count    <= '0;
      repeat_valid  <= 1'b0;
      lane0_done    <= 1'b0;
      rd_active_q   <= 1'b0;
    end else begin
      phy_data      <= {out_data[1], out_data[0]};
      phy_ctrl      <= {out_ctrl[1], out_ctrl[0]};
      sending_frame <= frame_next;
      discard       <= discard_next;
      fill_count    <= fill_count_next;
      repeat_valid  <= repeat_valid_next;
      repeat_word   <= repeat_word_next;
      lane0_done    <= lane0_done_next;
      rd_active_q   <= 1'b1;
    end
  end

  // Raise event toggles in the transmit domain
  logic       cut_by_reset;
  logic [2:0] event_toggle;

  assign cut_by_reset = rd_active_q && !rd_active && sending_frame;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      event_toggle <= '0;
    end else begin
      if (raw_valid && rd_active && (|corrected))
        event_toggle[0] <= !event_toggle[0];
      if (raw_valid && rd_active && (|uncorrectable))
        event_toggle[1] <= !event_toggle[1];
      if ((rd_active && (underrun || sof_in_frame)) || cut_by_reset)
        event_toggle[2] <= !event_toggle[2];
    end
  end

  // Bring the toggles into the core domain; judge a change three cycles late, so that a
  // transmit-side reset, which also clears the toggles, has made this side inactive first
  logic [2:0]       event_sync;
  logic [2:0]       event_seen;
  logic [2:0][2:0]  event_delay;
  logic [2:0]       event_pulse;
  logic [2:0][39:0] event_detail;

  fcj_sync #(.WIDTH(3)) u_event_sync (
    .clk (wr_clk),
    .d   (event_toggle),
    .q   (event_sync)
  );

  always_ff @(posedge wr_clk) begin
    event_seen  <= event_sync;
    event_pulse <= {3{wr_active}} & event_delay[2];
    if (!wr_rst_n)
      event_delay <= '0;
    else
      event_delay <= {event_delay[1], event_delay[0], event_sync ^ event_seen};
  end

  assign event_detail[0] = 40'd0;
  assign event_detail[1] = 40'd0;
  assign event_detail[2] = 40'd1;

  fcj_event_pick #(
    .KINDS (3)
  ) u_events (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .codes    ({fcj_pkg::EV_FRAME_CUT, fcj_pkg::EV_ECC_UNCORRECTED, fcj_pkg::EV_ECC_CORRECTED}),
    .pulse    (event_pulse),
    .detail   (event_detail),
    .ev_valid (ev_valid),
    .ev_code  (ev_code),
    .ev_data  (ev_data)
  );

endmodule
