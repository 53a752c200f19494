// Behavioural model of the 256 x 64 SRAM macro

module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic [63:0] memory [256];

  // Return the stored word, the old one on a write, and hold it without ce_in
  always_ff @(posedge clk) begin
    if (ce_in)
      rd_out <= memory[addr_in];
  end

  // Replace the word on a write
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
  end

endmodule
