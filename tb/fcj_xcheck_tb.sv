// Thionville-FCJ four-state reset check

`timescale 1ns/1ps

module fcj_xcheck_tb;

  import fcj_pkg::*;

  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        rxa_clk = 1'b0;
  logic        rxb_clk = 1'b0;
  logic        tx_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fab_n = 1'b0;
  logic        rst_rxa_n = 1'b0;
  logic        rst_rxb_n = 1'b0;
  logic        rst_tx_n = 1'b0;
  logic [15:0] scan_out;
  logic [63:0] rxa_data = {OS_IDLE, OS_IDLE};
  logic [7:0]  rxa_ctrl = 8'h88;
  logic        rxa_valid = 1'b1;
  logic [63:0] rxb_data = {OS_IDLE, OS_IDLE};
  logic [7:0]  rxb_ctrl = 8'h88;
  logic        rxb_valid = 1'b1;
  logic [63:0] txa_data;
  logic [7:0]  txa_ctrl;
  logic [63:0] txb_data;
  logic [7:0]  txb_ctrl;
  logic [63:0] cfg_tdata = 64'h0;
  logic [7:0]  cfg_tkeep = 8'hFF;
  logic        cfg_tlast = 1'b0;
  logic        cfg_tvalid = 1'b0;
  logic        cfg_tready;
  logic [63:0] evt_tdata;
  logic [7:0]  evt_tkeep;
  logic        evt_tlast;
  logic        evt_tvalid;
  logic        evt_tready = 1'b1;

  fcj dut (
    .core_clk   (core_clk),
    .fab_clk    (fab_clk),
    .rxa_clk    (rxa_clk),
    .rxb_clk    (rxb_clk),
    .tx_clk     (tx_clk),
    .scan_clk   (1'b0),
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

  // clocks at their periods: core 1.0 ns, fab 2.0 ns with aligned rising edges, PHY 1.176 ns
  always #0.5 core_clk = ~core_clk;
  always @(posedge core_clk) fab_clk <= ~fab_clk;
  initial #0.13 forever #0.588 rxa_clk = ~rxa_clk;
  initial #0.41 forever #0.588 rxb_clk = ~rxb_clk;
  initial #0.77 forever #0.588 tx_clk = ~tx_clk;

  integer unknowns = 0;
  integer samples = 0;
  reg     checking = 1'b0;

  // report one unknown control output
  task automatic report(input [8*12-1:0] name, input [63:0] value);
    begin
      unknowns = unknowns + 1;
      if (unknowns <= 10)
        $display("%0t ps: %0s is unknown (%h)", $time, name, value);
    end
  endtask

  // sample the control outputs on their own clocks
  always @(posedge fab_clk)
    if (checking) begin
      samples = samples + 1;
      if ($isunknown(cfg_tready)) report("cfg_tready", {63'h0, cfg_tready});
      if ($isunknown(evt_tvalid)) report("evt_tvalid", {63'h0, evt_tvalid});
      if ($isunknown(evt_tlast))  report("evt_tlast", {63'h0, evt_tlast});
      if ($isunknown(evt_tkeep))  report("evt_tkeep", {56'h0, evt_tkeep});
    end

  always @(posedge tx_clk)
    if (checking) begin
      samples = samples + 1;
      if ($isunknown(txa_ctrl)) report("txa_ctrl", {56'h0, txa_ctrl});
      if ($isunknown(txb_ctrl)) report("txb_ctrl", {56'h0, txb_ctrl});
    end

  // send one configuration packet of one beat
  task automatic send_beat(input [63:0] beat);
    begin
      @(posedge fab_clk);
      cfg_tdata <= beat;
      cfg_tlast <= 1'b1;
      cfg_tvalid <= 1'b1;
      @(posedge fab_clk);
      while (cfg_tready !== 1'b1)
        @(posedge fab_clk);
      cfg_tvalid <= 1'b0;
      cfg_tlast <= 1'b0;
    end
  endtask

  initial begin
    // hold every reset for more than its minimum length
    #40;
    rst_rxa_n = 1'b1;
    rst_rxb_n = 1'b1;
    rst_tx_n = 1'b1;
    #0.3;
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    $display("resets released at %0t ps", $time);

    // every reset synchronizer has released after three edges of its clock
    #6;
    checking = 1'b1;

    // a register read and a link control write while the table clear runs
    send_beat({8'h02, 8'h01, 16'h0000, 32'h0});
    send_beat({8'h01, 8'h02, 16'h0010, 32'h0000_0120});
    #600;
    checking = 1'b0;
    if (samples == 0 || unknowns != 0) begin
      $display("XCHECK FAIL: %0d unknown control outputs in %0d samples", unknowns, samples);
      $fatal(1);
    end
    $display("XCHECK PASS: no unknown control output in %0d samples after reset", samples);
    $finish;
  end

endmodule
