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

  localparam logic [2:0] DWELL = 3'd4;

  state_t     state;
  state_t     state_next;
  logic       peer_run;
  logic       peer_run_q;
  logic [2:0] dwell;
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
  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (peer_run_q && !peer_run)
          state_next = HOLD;
      end
      HOLD: begin
        if (!peer_run)
          state_next = ZERO;
      end
      ZERO: begin
        if (seen_zero && dwell == DWELL)
          state_next = RUN;
      end
      default: begin
        state_next = HOLD;
      end
    endcase
  end

  // Step the handshake
  always_ff @(posedge clk) begin
    peer_run_q <= peer_run;
    if (!rst_n) begin
      run_out <= 1'b0;
      if (state == ZERO || !peer_run)
        state <= ZERO;
      else
        state <= HOLD;
    end else begin
      run_out <= (state_next == RUN);
      state   <= state_next;
    end
  end

  // Count the dwell and watch for the zero pointer
  always_ff @(posedge clk) begin
    if (state != ZERO) begin
      dwell     <= '0;
      seen_zero <= 1'b0;
    end else begin
      if (dwell != DWELL)
        dwell <= dwell + 3'd1;
      if (dwell >= 3'd2 && peer_pointer_zero)
        seen_zero <= 1'b1;
    end
  end

  assign active       = (state == RUN) && peer_run;
  assign zero_pointer = (state == ZERO);

endmodule
