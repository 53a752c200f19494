// Per-originator frame and jam counters

module fcj_counters (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [1:0]      upd_valid,
  input  logic [1:0][7:0] upd_index,
  input  logic [1:0]      upd_jam,
  input  logic            acc_req_toggle,
  input  logic            acc_clear,
  input  logic [7:0]      acc_index,
  output logic            acc_ack_toggle,
  output logic [63:0]     acc_rdata
);

  localparam int QUEUE_DEPTH = 4;

  // add one through a prefix AND of the lower bits, to keep the carry shallow
  function automatic logic [31:0] plus_one(input logic [31:0] value);
    logic [31:0] carry;
    carry = {value[30:0], 1'b1};
    for (int step = 1; step < 32; step = step * 2)
      carry = carry & ((carry << step) | ((32'd1 << step) - 32'd1));
    return value ^ carry;
  endfunction

  // round: 0 AB read, 1 BA read, 2 AXI access, 3 AB write, 4 BA write
  logic [4:0] slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot <= 5'b00001;
    else
      slot <= {slot[3:0], slot[4]};
  end

  // clear after reset, one counter a cycle
  logic       clearing;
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

  always_ff @(posedge clk) begin
    if (!rst_n)
      clearing <= 1'b1;
    else if (clear_index == 8'd255)
      clearing <= 1'b0;
  end

  // update queues, one per direction
  logic [8:0]                       queue [2][QUEUE_DEPTH];
  logic [1:0][1:0]                  queue_head;
  logic [1:0][1:0]                  queue_tail;
  logic [1:0][2:0]                  queue_count;
  logic [1:0]                       accept;
  logic [1:0]                       push;

  assign accept[0] = slot[0] && !clearing && (queue_count[0] != 3'd0);
  assign accept[1] = slot[1] && !clearing && (queue_count[1] != 3'd0);

  // Updates that arrive during the clear after reset are not counted.
  assign push[0] = upd_valid[0] && !clearing && (queue_count[0] != 3'(QUEUE_DEPTH));
  assign push[1] = upd_valid[1] && !clearing && (queue_count[1] != 3'(QUEUE_DEPTH));

  for (genvar d = 0; d < 2; d++) begin : g_queue
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_head[d]  <= '0;
        queue_tail[d]  <= '0;
        queue_count[d] <= '0;
      end else begin
        if (push[d])
          queue_tail[d] <= queue_tail[d] + 2'd1;
        if (accept[d])
          queue_head[d] <= queue_head[d] + 2'd1;
        if (push[d] && !accept[d])
          queue_count[d] <= queue_count[d] + 3'd1;
        else if (accept[d] && !push[d])
          queue_count[d] <= queue_count[d] - 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (push[d])
        queue[d][queue_tail[d]] <= {upd_jam[d], upd_index[d]};
    end
  end

  // operations taken from the queues
  logic [1:0][7:0] op_index;
  logic [1:0]      op_jam;

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      if (accept[d]) begin
        op_index[d] <= queue[d][queue_head[d]][7:0];
        op_jam[d]   <= queue[d][queue_head[d]][8];
      end
    end
  end

  // AXI request, taken into slot 2 at slot 0
  logic       acc_toggle_q;
  logic       acc_seen;
  logic       acc_pending;
  logic       acc_take;
  logic       s2_valid;
  logic       s2_clear;
  logic [7:0] s2_index;

  assign acc_pending = acc_toggle_q != acc_seen;
  assign acc_take    = slot[0] && !clearing && acc_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_toggle_q <= 1'b0;
      acc_seen     <= 1'b0;
      s2_valid     <= 1'b0;
      s2_clear     <= 1'b0;
      s2_index     <= '0;
    end else begin
      acc_toggle_q <= acc_req_toggle;
      if (acc_take)
        acc_seen <= acc_toggle_q;
      if (slot[0]) begin
        s2_valid <= acc_take;
        s2_clear <= acc_clear;
        s2_index <= acc_index;
      end
    end
  end

  // macro access
  logic        read_ab;
  logic        read_ba;
  logic        access_s2;
  logic        write_valid;
  logic [7:0]  write_index;
  logic [63:0] write_data;
  logic        mem_ce;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;

  assign read_ab   = accept[0];
  assign read_ba   = accept[1];
  assign access_s2 = slot[2] && s2_valid;

  assign mem_ce = read_ab || read_ba || access_s2 || write_valid || clearing;
  assign mem_we = (access_s2 && s2_clear) || write_valid || clearing;

  always_comb begin
    mem_addr = clear_index;
    if (read_ab)
      mem_addr = queue[0][queue_head[0]][7:0];
    else if (read_ba)
      mem_addr = queue[1][queue_head[1]][7:0];
    else if (access_s2)
      mem_addr = s2_index;
    else if (write_valid)
      mem_addr = write_index;
  end

  // A read-and-clear is one write of zero: the macro returns the old word.
  assign mem_wdata = write_valid ? write_data : 64'd0;

  fcj_sram_256x64 u_counter_bank (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  // register the read word
  logic        return_valid;
  logic        return_s2;
  logic        form_valid;
  logic        form_ba;
  logic [63:0] read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_s2    <= 1'b0;
      form_valid   <= 1'b0;
      form_ba      <= 1'b0;
    end else begin
      return_valid <= read_ab || read_ba;
      return_s2    <= access_s2;
      form_valid   <= return_valid;
      form_ba      <= slot[2];
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid)
      read_word <= mem_rdata;
  end

  // choose the newest value of the counter
  // The slot-2 access of a round comes before both updates of that round, so a
  // read-and-clear in it is bypassed as zero into the updates that read earlier.
  // Both sources are incremented first and chosen after, to keep the choice off the carry.
  logic [7:0]  form_index;
  logic        form_jam;
  logic        same_as_write;
  logic        same_as_clear;
  logic [63:0] from_read;
  logic [63:0] from_write;
  logic [63:0] next_value;

  assign form_index    = form_ba ? op_index[1] : op_index[0];
  assign form_jam      = form_ba ? op_jam[1] : op_jam[0];
  assign same_as_write = form_ba && write_valid && (write_index == form_index);
  assign same_as_clear = s2_valid && s2_clear && (s2_index == form_index);

  assign from_read[31:0]   = plus_one(read_word[31:0]);
  assign from_read[63:32]  = form_jam ? plus_one(read_word[63:32]) : read_word[63:32];
  assign from_write[31:0]  = plus_one(write_data[31:0]);
  assign from_write[63:32] = form_jam ? plus_one(write_data[63:32]) : write_data[63:32];

  always_comb begin
    if (same_as_write)
      next_value = from_write;
    else if (same_as_clear)
      next_value = {31'd0, form_jam, 32'd1};
    else
      next_value = from_read;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= form_valid;
  end

  always_ff @(posedge clk) begin
    if (form_valid) begin
      write_index <= form_index;
      write_data  <= next_value;
    end
  end

  // answer the AXI access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_ack_toggle <= 1'b0;
      acc_rdata      <= '0;
    end else if (return_s2) begin
      acc_ack_toggle <= ~acc_ack_toggle;
      acc_rdata      <= mem_rdata;
    end
  end

  // Updates come one per frame, well below one per round, so a full queue is a fault.
  always_ff @(posedge clk) begin
    if (rst_n && !clearing) begin
      for (int d = 0; d < 2; d++)
        assert (!(upd_valid[d] && !push[d]));
    end
  end

endmodule
