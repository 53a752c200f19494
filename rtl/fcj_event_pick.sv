// Event pacing for one event source

module fcj_event_pick #(
  parameter int KINDS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [KINDS-1:0][7:0]   codes,
  input  logic [KINDS-1:0]        pulse,
  input  logic [KINDS-1:0][39:0]  detail,
  output logic                    ev_valid,
  output logic [7:0]              ev_code,
  output logic [47:0]             ev_data
);

  logic [KINDS-1:0]       pending;
  logic [KINDS-1:0][7:0]  count;
  logic [KINDS-1:0][39:0] latest;
  logic [KINDS-1:0]       grant;

  // Pick the lowest pending kind, at most every other cycle
  always_comb begin
    grant = '0;
    if (!ev_valid) begin
      for (int k = KINDS - 1; k >= 0; k--) begin
        if (pending[k])
          grant = KINDS'(1) << k;
      end
    end
  end

  // Collect occurrences; repeats before the report only raise the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      count   <= '0;
    end else begin
      for (int k = 0; k < KINDS; k++) begin
        if (pulse[k]) begin
          pending[k] <= 1'b1;
          latest[k]  <= detail[k];
          if (grant[k])
            count[k] <= 8'd1;
          else if (count[k] != 8'hFF)
            count[k] <= count[k] + 8'd1;
        end else if (grant[k]) begin
          pending[k] <= 1'b0;
          count[k]   <= 8'd0;
        end
      end
    end
  end

  // Drive the event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      ev_code  <= 8'd0;
      ev_data  <= '0;
    end else begin
      ev_valid <= |grant;
      for (int k = 0; k < KINDS; k++) begin
        if (grant[k]) begin
          ev_code <= codes[k];
          ev_data <= {count[k], latest[k]};
        end
      end
    end
  end

endmodule
