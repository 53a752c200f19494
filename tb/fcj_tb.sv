// Thionville-FCJ top testbench

module fcj_tb;

  import fcj_pkg::*;
  import fcj_tb_pkg::*;
  import fcj_link_partner_pkg::*;
  import fcj_scoreboard_pkg::*;
  import fcj_ref_model_pkg::*;

  // run selection
  string       test_name;
  int unsigned seed;
  real         period_ns;

  // clocks and their offsets
  logic core_clk;
  logic fab_clk;
  logic rxa_clk;
  logic rxb_clk;
  logic tx_clk;
  logic scan_clk;
  real  rxa_ppm;
  real  rxb_ppm;
  real  tx_ppm;
  real  rx_period_nominal;
  longint unsigned core_cycles;

  // resets
  logic rst_core_n;
  logic rst_fab_n;
  logic rst_rxa_n;
  logic rst_rxb_n;
  logic rst_tx_n;

  // ports of the block
  logic [15:0] scan_out;
  logic [63:0] rxa_data;
  logic [7:0]  rxa_ctrl;
  logic        rxa_valid;
  logic [63:0] txa_data;
  logic [7:0]  txa_ctrl;
  logic [63:0] rxb_data;
  logic [7:0]  rxb_ctrl;
  logic        rxb_valid;
  logic [63:0] txb_data;
  logic [7:0]  txb_ctrl;
  logic [63:0] cfg_tdata;
  logic [7:0]  cfg_tkeep;
  logic        cfg_tlast;
  logic        cfg_tvalid;
  logic        cfg_tready;
  logic [63:0] evt_tdata;
  logic [7:0]  evt_tkeep;
  logic        evt_tlast;
  logic        evt_tvalid;
  logic        evt_tready;

  fcj dut (
    .core_clk   (core_clk),
    .fab_clk    (fab_clk),
    .rxa_clk    (rxa_clk),
    .rxb_clk    (rxb_clk),
    .tx_clk     (tx_clk),
    .scan_clk   (scan_clk),
    .rst_core_n (rst_core_n),
    .rst_fab_n  (rst_fab_n),
    .rst_rxa_n  (rst_rxa_n),
    .rst_rxb_n  (rst_rxb_n),
    .rst_tx_n   (rst_tx_n),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out),
    .rxa_data   (rxa_data),
    .rxa_ctrl   (rxa_ctrl),
    .rxa_valid  (rxa_valid),
    .txa_data   (txa_data),
    .txa_ctrl   (txa_ctrl),
    .rxb_data   (rxb_data),
    .rxb_ctrl   (rxb_ctrl),
    .rxb_valid  (rxb_valid),
    .txb_data   (txb_data),
    .txb_ctrl   (txb_ctrl),
    .cfg_tdata  (cfg_tdata),
    .cfg_tkeep  (cfg_tkeep),
    .cfg_tlast  (cfg_tlast),
    .cfg_tvalid (cfg_tvalid),
    .cfg_tready (cfg_tready),
    .evt_tdata  (evt_tdata),
    .evt_tkeep  (evt_tkeep),
    .evt_tlast  (evt_tlast),
    .evt_tvalid (evt_tvalid),
    .evt_tready (evt_tready)
  );

  // bench objects
  tb_random        rng;
  tb_link_partner  port_a;
  tb_link_partner  port_b;
  tb_stream_check  stream[2];
  fcj_ref_model    model;

  `include "tb/fcj_tb_tests.svh"

  // run options, before any clock starts
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("errors_shown=%d", errors_shown))
      errors_shown = 25;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    rx_period_nominal = 1.176 * period_ns;
    drive_delay = 0.25 * period_ns;
    core_cycles = 0;
    rng = new(64'(seed) * 64'h1000_0001 + 64'd17);
    new_bench();
  end

  // link partners, streams, model and clock offsets, fresh for each test of a run
  function automatic void new_bench();
    rxa_ppm = 0.0;
    rxb_ppm = 0.0;
    tx_ppm = 0.0;
    port_a = new("port A", rng.next());
    port_b = new("port B", rng.next());
    port_a.rx_period = rx_period_nominal;
    port_a.tx_period = rx_period_nominal;
    port_b.rx_period = rx_period_nominal;
    port_b.tx_period = rx_period_nominal;
    stream[DIR_AB] = new("link B output (AB)");
    stream[DIR_BA] = new("link A output (BA)");
    model = new(rng.next());
    model.streams[DIR_AB] = stream[DIR_AB];
    model.streams[DIR_BA] = stream[DIR_BA];
  endfunction

  // core_clk and fab_clk from one process, so that their rising edges fall in one time step
  initial begin
    core_clk = 1'b0;
    fab_clk = 1'b0;
    scan_clk = 1'b0;
    #(0.25);
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      fab_clk = ~fab_clk;
      core_cycles++;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // PHY clocks keep an exact mean period, each edge rounded to the picosecond
  realtime rxa_edge;
  realtime rxb_edge;
  realtime tx_edge;

  initial begin
    rxa_clk = 1'b0;
    #(0.1 + 0.001 * (seed % 500));
    rxa_edge = $realtime;
    forever begin
      rxa_edge = rxa_edge + rx_period_nominal * (1.0 + rxa_ppm * 1.0e-6) / 2.0;
      #(rxa_edge - $realtime);
      rxa_clk = ~rxa_clk;
    end
  end

  initial begin
    rxb_clk = 1'b0;
    #(0.4 + 0.0013 * (seed % 500));
    rxb_edge = $realtime;
    forever begin
      rxb_edge = rxb_edge + rx_period_nominal * (1.0 + rxb_ppm * 1.0e-6) / 2.0;
      #(rxb_edge - $realtime);
      rxb_clk = ~rxb_clk;
    end
  end

  initial begin
    tx_clk = 1'b0;
    #(0.7 + 0.0007 * (seed % 500));
    tx_edge = $realtime;
    forever begin
      tx_edge = tx_edge + rx_period_nominal * (1.0 + tx_ppm * 1.0e-6) / 2.0;
      #(tx_edge - $realtime);
      tx_clk = ~tx_clk;
    end
  end

  // receive ports
  initial begin
    rxa_data = {2{OS_IDLE}};
    rxa_ctrl = {CTRL_OS, CTRL_OS};
    rxa_valid = 1'b0;
    rxb_data = {2{OS_IDLE}};
    rxb_ctrl = {CTRL_OS, CTRL_OS};
    rxb_valid = 1'b0;
  end

  bit drive_on = 0;
  bit monitor_on = 0;
  int unsigned tx_settle = 0;

  // Inputs change a quarter period after the bench's clock edge and outputs are read at the falling edge,
  // because the block's clocks pass through its clock multiplexers and reach its flops a few delta cycles
  // after the bench's edge.
  real drive_delay;

  always @(posedge rxa_clk) begin
    bit [63:0] data;
    bit [7:0]  ctrl;
    bit        valid;
    if (drive_on) begin
      port_a.drive($realtime, data, ctrl, valid);
      #(drive_delay);
      rxa_data = data;
      rxa_ctrl = ctrl;
      rxa_valid = valid;
    end
  end

  always @(posedge rxb_clk) begin
    bit [63:0] data;
    bit [7:0]  ctrl;
    bit        valid;
    if (drive_on) begin
      port_b.drive($realtime, data, ctrl, valid);
      #(drive_delay);
      rxb_data = data;
      rxb_ctrl = ctrl;
      rxb_valid = valid;
    end
  end

  // transmit ports, read only while the transmit side is out of reset
  always @(negedge tx_clk) begin
    if (!rst_tx_n) begin
      tx_settle = 0;
      port_a.rx_in_frame = 0;
      port_b.rx_in_frame = 0;
    end else if (tx_settle < 4) begin
      tx_settle++;
    end else if (monitor_on) begin
      port_a.sample($realtime + port_a.tx_period / 2.0, txa_data, txa_ctrl);
      port_b.sample($realtime + port_b.tx_period / 2.0, txb_data, txb_ctrl);
    end
  end

  // handshake and frame trace for debugging a run (+trace)
  bit trace_on = 0;

  initial
    trace_on = $test$plusargs("trace");

  // model inputs and scoreboard, once per core cycle
  always @(posedge core_clk) begin
    while (port_a.sent.size() > 0) begin
      if (trace_on && port_a.sent[0].kind == ITEM_FRAME)
        $display("%0t ps link A took tag %0d at %.3f ns", $time, port_a.sent[0].frame.tag, port_a.sent[0].frame.in_time);
      model.enter(DIR_AB, port_a.sent.pop_front(), stream[DIR_AB]);
    end
    while (port_b.sent.size() > 0) begin
      if (trace_on && port_b.sent[0].kind == ITEM_FRAME)
        $display("%0t ps link B took tag %0d at %.3f ns", $time, port_b.sent[0].frame.tag, port_b.sent[0].frame.in_time);
      model.enter(DIR_BA, port_b.sent.pop_front(), stream[DIR_BA]);
    end
    while (port_b.received.size() > 0) begin
      if (trace_on && port_b.received[0].kind == ITEM_FRAME)
        $display("%0t ps link B sent %s", $time, port_b.received[0].frame.show());
      stream[DIR_AB].observe(port_b.received.pop_front());
    end
    while (port_a.received.size() > 0) begin
      if (trace_on && port_a.received[0].kind == ITEM_FRAME)
        $display("%0t ps link A sent %s", $time, port_a.received[0].frame.show());
      stream[DIR_BA].observe(port_a.received.pop_front());
    end
  end

  // configuration stream master
  initial begin
    cfg_tdata = '0;
    cfg_tkeep = '0;
    cfg_tlast = 1'b0;
    cfg_tvalid = 1'b0;
  end

  int unsigned cfg_gap_percent = 0;

  // the stream ports' values just before each fab_clk edge
  logic        cfg_tready_seen;
  logic        evt_tvalid_seen;
  logic [63:0] evt_tdata_seen;
  logic [7:0]  evt_tkeep_seen;
  logic        evt_tlast_seen;

  always @(negedge fab_clk) begin
    cfg_tready_seen = cfg_tready;
    evt_tvalid_seen = evt_tvalid;
    evt_tdata_seen = evt_tdata;
    evt_tkeep_seen = evt_tkeep;
    evt_tlast_seen = evt_tlast;
  end

  task automatic cfg_send(input bit [63:0] beats[$], input bit [7:0] last_keep);
    // a core_clk falling edge never meets a fab_clk rising edge
    @(negedge core_clk);
    for (int i = 0; i < beats.size(); i++) begin
      while (cfg_gap_percent > 0 && rng.chance(cfg_gap_percent)) begin
        cfg_tvalid = 1'b0;
        @(posedge fab_clk);
        #(drive_delay);
      end
      cfg_tdata = beats[i];
      cfg_tkeep = (i + 1 == beats.size()) ? last_keep : 8'hFF;
      cfg_tlast = (i + 1 == beats.size());
      cfg_tvalid = 1'b1;
      @(posedge fab_clk);
      while (cfg_tready_seen !== 1'b1)
        @(posedge fab_clk);
      #(drive_delay);
    end
    cfg_tvalid = 1'b0;
    cfg_tlast = 1'b0;
  endtask

  // the configuration port takes no beat in the cycle after a last beat
  bit cfg_last_taken = 0;

  always @(posedge fab_clk) begin
    if (evt_check_on && rst_fab_n && cfg_last_taken && cfg_tready_seen === 1'b1)
      fail("configuration stream: cfg_tready high in the cycle after a beat with cfg_tlast");
    cfg_last_taken = cfg_tvalid === 1'b1 && cfg_tready_seen === 1'b1 && cfg_tlast === 1'b1;
  end

  // event stream slave with its handshake rules
  int unsigned evt_ready_percent = 100;
  bit          evt_check_on = 0;
  bit [63:0]   evt_beats[$];
  bit [7:0]    evt_keeps[$];
  bit          evt_offered;
  bit [63:0]   evt_offered_data;
  bit [7:0]    evt_offered_keep;
  bit          evt_offered_last;
  int unsigned evt_withdrawn = 0;
  bit          evt_in_packet = 0;

  initial begin
    evt_tready = 1'b0;
    evt_offered = 1'b0;
    evt_offered_data = '0;
    evt_offered_keep = '0;
    evt_offered_last = 1'b0;
  end

  always @(posedge fab_clk) begin
    if (evt_check_on && rst_fab_n) begin
      if (evt_offered && !(evt_tvalid_seen === 1'b1)) begin
        evt_withdrawn++;
        fail("event stream: evt_tvalid fell before its beat was taken");
      end else if (evt_offered && (evt_tdata_seen !== evt_offered_data || evt_tkeep_seen !== evt_offered_keep ||
                                   evt_tlast_seen !== evt_offered_last)) begin
        fail("event stream: beat changed while waiting for evt_tready");
      end
      if (evt_in_packet && evt_tvalid_seen !== 1'b1)
        fail("event stream: evt_tvalid fell inside a packet");
      if (evt_tvalid_seen === 1'b1 && evt_tready === 1'b1) begin
        evt_in_packet = evt_tlast_seen !== 1'b1;
        evt_beats.push_back(evt_tdata_seen);
        evt_keeps.push_back(evt_tkeep_seen);
        if (evt_tlast_seen === 1'b1) begin
          model.event_packet(evt_beats, evt_keeps);
          evt_beats.delete();
          evt_keeps.delete();
        end
      end
      if ($isunknown(evt_tvalid_seen))
        fail("event stream: evt_tvalid unknown");
      evt_offered = evt_tvalid_seen === 1'b1 && evt_tready !== 1'b1;
      evt_offered_data = evt_tdata_seen;
      evt_offered_keep = evt_tkeep_seen;
      evt_offered_last = evt_tlast_seen;
    end else begin
      evt_offered = 1'b0;
      evt_in_packet = 1'b0;
      if (!rst_fab_n) begin
        evt_beats.delete();
        evt_keeps.delete();
      end
    end
    #(drive_delay);
    evt_tready = evt_ready_percent >= 100 ? 1'b1 : rng.chance(evt_ready_percent);
  end


  always @(posedge fab_clk)
    if (trace_on) begin
      if (cfg_tvalid === 1'b1 && cfg_tready_seen === 1'b1)
        $display("%0t ps cfg beat %016h last %b", $time, cfg_tdata, cfg_tlast);
      if (evt_tvalid_seen === 1'b1 && evt_tready === 1'b1)
        $display("%0t ps evt beat %016h last %b", $time, evt_tdata_seen, evt_tlast_seen);
    end

  // watchdog, counted from the start of the test
  real     watchdog_ns = 20000.0;
  realtime test_start = 0.0;

  initial begin
    #(1.0);
    while ($realtime - test_start < watchdog_ns)
      #(100.0);
    fail($sformatf("watchdog: the run %s passed %.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
