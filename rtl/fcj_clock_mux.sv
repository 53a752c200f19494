// Clock root multiplexer

module fcj_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic func_select;

  // Invert the static select for the functional branch
  INVx1_ASAP7_75t_R u_select (
    .A (scan_mode),
    .Y (func_select)
  );

  // The kit has no MUX2 cell, so the AND-OR cell is the one cell on both clock paths.
  AO22x2_ASAP7_75t_R u_cell (
    .A1 (func_clk),
    .A2 (func_select),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
