// SECDED encoder for one buffer lane

module fcj_secded_encode (
  input  logic [38:0] info,
  output logic [45:0] code
);

  // Hsiao (46,39) rows: columns are every weight-3 value in increasing order, then 1F, 2F, 37 and 3B
  localparam logic [38:0] ROW0 = 39'h7844B12CB7;
  localparam logic [38:0] ROW1 = 39'h788952555B;
  localparam logic [38:0] ROW2 = 39'h3912649A6D;
  localparam logic [38:0] ROW3 = 39'h5A2388E38E;
  localparam logic [38:0] ROW4 = 39'h6C3C0F03F0;
  localparam logic [38:0] ROW5 = 39'h77C00FFC00;
  localparam logic [38:0] ROW6 = 39'h07FFF00000;

  assign code = {
    ^(info & ROW6),
    ^(info & ROW5),
    ^(info & ROW4),
    ^(info & ROW3),
    ^(info & ROW2),
    ^(info & ROW1),
    ^(info & ROW0),
    info
  };

endmodule
