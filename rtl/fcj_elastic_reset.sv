// Reset handshake for one side of an elastic buffer

module fcj_elastic_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic peer_run_in,
  input  logic peer_pointer_zero,
  output logic run_out,
  output logic active,
  output logic zero_pointer
);

  typedef enum logic [1:0] {
    RUN  = 2'd0,
    HOLD = 2'd1,
    ZERO = 2'd2
  } state_t;

  localparam logic [3:0] DWELL      = 4'd4;
  localparam logic [3:0] HOLD_LIMIT = 4'd14;

  state_t     state;
  state_t     state_next;
  state_t     state_load;
  logic       peer_run;
  logic       peer_run_q;
  logic [3:0] dwell;
  logic       hold_over;
  logic       seen_zero;

  // Bring in the other side's run flag
  fcj_reset_sync u_peer_run (
    .clk       (clk),
    .rst_in_n  (peer_run_in),
    .scan_mode (scan_mode),
    .rst_out_n (peer_run)
  );

  // Hold the pointer until the other side is in reset, then zero it. A side leaves reset
  // only after it has seen the other side's pointer at zero, and never before DWELL cycles
  // in ZERO, so that its run flag stays low long enough to pass the other synchronizer.
  // A side in RUN leaves only on a fall of the other flag, so one that never saw this side's
  // flag high keeps its own flag high and its pointer at zero. HOLD therefore also ends after
  // HOLD_LIMIT cycles, which is longer than any other side that saw the flag needs to drop its own.
  assign hold_over = (state == HOLD) && (dwell == HOLD_LIMIT);

  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (peer_run_q && !peer_run)
          state_next = HOLD;
      end
      HOLD: begin
        if (!peer_run || hold_over)
          state_next = ZERO;
      end
      ZERO: begin
        if (seen_zero && dwell >= DWELL)
          state_next = RUN;
      end
      default: begin
        state_next = HOLD;
      end
    endcase
  end

  always_comb begin
    if (!rst_n) begin
      if (state == ZERO || !peer_run || hold_over)
        state_load = ZERO;
      else
        state_load = HOLD;
    end else begin
      state_load = state_next;
    end
  end

  // Step the handshake
  always_ff @(posedge clk) begin
    peer_run_q <= peer_run;
    state      <= state_load;
    run_out    <= rst_n && (state_next == RUN);
  end

  // Count the cycles in HOLD and ZERO and watch for the zero pointer
  always_ff @(posedge clk) begin
    if (state_load != state)
      dwell <= '0;
    else if (state != RUN && dwell != HOLD_LIMIT)
      dwell <= dwell + 4'd1;
    if (state != ZERO)
      seen_zero <= 1'b0;
    else if (dwell >= 4'd2 && peer_pointer_zero)
      seen_zero <= 1'b1;
  end

  assign active       = (state == RUN) && peer_run;
  // A side in RUN whose copy of the other flag is low is not active, so its pointer is zero in normal
  // operation. Power-up can leave it there with any pointer, and the other side's ZERO would then wait
  // for a zero pointer forever, so the pointer is zeroed there too.
  assign zero_pointer = (state == ZERO) || (state == RUN && !peer_run);

endmodule
