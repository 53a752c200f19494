// Scan shift testbench

`timescale 1ns/1ps

module fcj_scan_tb;

  localparam int CHAINS = 16;

  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [63:0] txa_data;
  wire  [7:0]  txa_ctrl;
  wire  [63:0] txb_data;
  wire  [7:0]  txb_ctrl;
  wire         cfg_tready;
  wire  [63:0] evt_tdata;
  wire  [7:0]  evt_tkeep;
  wire         evt_tlast;
  wire         evt_tvalid;

  // Hold the functional clocks low and every reset asserted: in shift mode the clock muxes pass scan_clk
  // and scan_mode keeps the synchronized resets inactive.
  fcj dut (
    .core_clk   (1'b0),
    .fab_clk    (1'b0),
    .rxa_clk    (1'b0),
    .rxb_clk    (1'b0),
    .tx_clk     (1'b0),
    .scan_clk   (scan_clk),
    .rst_core_n (1'b0),
    .rst_fab_n  (1'b0),
    .rst_rxa_n  (1'b0),
    .rst_rxb_n  (1'b0),
    .rst_tx_n   (1'b0),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .rxa_data   (64'd0),
    .rxa_ctrl   (8'd0),
    .rxa_valid  (1'b0),
    .txa_data   (txa_data),
    .txa_ctrl   (txa_ctrl),
    .rxb_data   (64'd0),
    .rxb_ctrl   (8'd0),
    .rxb_valid  (1'b0),
    .txb_data   (txb_data),
    .txb_ctrl   (txb_ctrl),
    .cfg_tdata  (64'd0),
    .cfg_tkeep  (8'd0),
    .cfg_tlast  (1'b0),
    .cfg_tvalid (1'b0),
    .cfg_tready (cfg_tready),
    .evt_tdata  (evt_tdata),
    .evt_tkeep  (evt_tkeep),
    .evt_tlast  (evt_tlast),
    .evt_tvalid (evt_tvalid),
    .evt_tready (1'b0)
  );

  // chain lengths, output polarity and the per-flop checks, written from the chain list
  `include "scan_chains.svh"

  int cycle;
  int port_checks [CHAINS];
  int port_errors [CHAINS];
  int flop_checks [CHAINS];
  int flop_errors [CHAINS];
  int lockup_checks [CHAINS];
  int lockup_errors [CHAINS];
  int first_error [CHAINS];
  int reported;

  // The input stream, the same for every chain: 0011 repeated, a walking one, a walking zero, then
  // pseudo-random bits, each phase one longest chain long.
  function automatic logic stream_bit(input int t);
    int phase;
    int offset;
    logic [31:0] hash;
    if (t < 0)
      return 1'bx;
    phase = t / MAX_LENGTH;
    offset = t % MAX_LENGTH;
    case (phase)
      0: return t[1];
      1: return offset == 5;
      2: return offset != 5;
      default: begin
        hash = t * 32'h9E3779B1;
        return hash[16] ^ hash[7];
      end
    endcase
  endfunction

  // Compare one flop's output with the stream bit that it must hold after `cycle` edges
  task automatic check_flop(input int chain, input int position, input logic parity, input logic value,
                            input string name);
    logic expected;
    expected = stream_bit(cycle - 1 - position) ^ parity;
    flop_checks[chain]++;
    if (value !== expected) begin
      flop_errors[chain]++;
      if (reported < 20) begin
        $display("scan_shift: chain %0d flop %0d (%s) is %b after %0d shifts, expected %b",
                 chain, position, name, value, cycle, expected);
        reported++;
      end
    end
  endtask

  // Compare a lockup latch, open while the clock is low, with the flop that feeds it
  task automatic check_lockup(input int chain, input int position, input logic parity, input logic value,
                              input string name);
    logic expected;
    expected = stream_bit(cycle - 1 - position) ^ parity;
    lockup_checks[chain]++;
    if (value !== expected) begin
      lockup_errors[chain]++;
      if (reported < 20) begin
        $display("scan_shift: chain %0d lockup %s is %b after %0d shifts, expected %b", chain, name, value, cycle,
                 expected);
        reported++;
      end
    end
  endtask

  // Compare each scan output with the bit shifted in one chain length earlier
  task automatic check_outputs;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle < chain_length(chain))
        continue;
      expected = stream_bit(cycle - chain_length(chain)) ^ chain_parity(chain);
      port_checks[chain]++;
      if (scan_out[chain] !== expected) begin
        if (port_errors[chain] == 0)
          first_error[chain] = cycle;
        port_errors[chain]++;
        if (reported < 20) begin
          $display("scan_shift: scan_out[%0d] is %b after %0d shifts, expected %b", chain, scan_out[chain],
                   cycle, expected);
          reported++;
        end
      end
    end
  endtask

  initial begin
    int total_cycles;
    int failed;
    int gated_errors;
    total_cycles = 4 * MAX_LENGTH + 8;
    reported = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      port_checks[chain] = 0;
      port_errors[chain] = 0;
      flop_checks[chain] = 0;
      flop_errors[chain] = 0;
      lockup_checks[chain] = 0;
      lockup_errors[chain] = 0;
    end
    $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, MAX_LENGTH, total_cycles);
    $fflush;

    // shift: new bit on the falling edge, checks with the clock low, flops take the bit on the rising edge
    for (cycle = 0; cycle < total_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream_bit(cycle);
      #1;
      check_outputs();
      if (cycle == MAX_LENGTH) begin
        check_flops();
        $display("scan_shift: %0d shifts, every chain flop and lockup latch compared with the 0011 phase", cycle);
        $fflush;
      end
      if (cycle == 4 * MAX_LENGTH) begin
        check_flops();
        $display("scan_shift: %0d shifts, every chain flop and lockup latch compared with the random phase", cycle);
        $fflush;
      end
      if (cycle % MAX_LENGTH == 0 && cycle > 0) begin
        $display("scan_shift: %0d shifts", cycle);
        $fflush;
      end
      #4 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end

    // Outside shift the scan outputs must read 0, as in the RTL
    scan_en = 1'b0;
    #1;
    gated_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (scan_out[chain] !== 1'b0) begin
        $display("scan_shift: scan_out[%0d] is %b with scan_en low", chain, scan_out[chain]);
        gated_errors++;
      end
    end
    $display("scan_shift: scan_en low, %0d of %0d scan outputs read 0", CHAINS - gated_errors, CHAINS);

    // per-chain results
    failed = gated_errors;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string polarity;
      string first;
      string verdict;
      polarity = chain_parity(chain) ? "inverted" : "true";
      first = "";
      if (port_errors[chain])
        first = $sformatf(" (first after %0d shifts)", first_error[chain]);
      verdict = "ok";

      // A chain without checks fails as well: the chain list and the include must cover every flop and latch.
      if (port_errors[chain] || flop_errors[chain] || lockup_errors[chain] || port_checks[chain] == 0 ||
          flop_checks[chain] != 2 * chain_length(chain) || lockup_checks[chain] != 2 * chain_lockups(chain)) begin
        verdict = "FAIL";
        failed++;
      end
      $display("scan_shift: chain %2d  length %4d  scan_out %s  bits %4d errors %0d%s  flops %4d errors %0d  lockups %0d errors %0d  %s",
               chain, chain_length(chain), polarity, port_checks[chain], port_errors[chain], first,
               flop_checks[chain], flop_errors[chain], chain_lockups(chain), lockup_errors[chain], verdict);
    end
    if (failed)
      $display("SCAN SHIFT FAIL: %0d failures over %0d chains", failed, CHAINS);
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
