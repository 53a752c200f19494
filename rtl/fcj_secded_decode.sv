// SECDED decoder for one buffer lane

module fcj_secded_decode (
  input  logic [45:0] code,
  output logic [38:0] info,
  output logic [6:0]  syndrome,
  output logic        corrected,
  output logic        uncorrectable
);

  // Same rows and columns as the encoder
  localparam logic [38:0] ROW0 = 39'h7844B12CB7;
  localparam logic [38:0] ROW1 = 39'h788952555B;
  localparam logic [38:0] ROW2 = 39'h3912649A6D;
  localparam logic [38:0] ROW3 = 39'h5A2388E38E;
  localparam logic [38:0] ROW4 = 39'h6C3C0F03F0;
  localparam logic [38:0] ROW5 = 39'h77C00FFC00;
  localparam logic [38:0] ROW6 = 39'h07FFF00000;

  localparam logic [39*7-1:0] COLUMNS = {
    7'h3B,
    7'h37,
    7'h2F,
    7'h1F,
    7'h70,
    7'h68,
    7'h64,
    7'h62,
    7'h61,
    7'h58,
    7'h54,
    7'h52,
    7'h51,
    7'h4C,
    7'h4A,
    7'h49,
    7'h46,
    7'h45,
    7'h43,
    7'h38,
    7'h34,
    7'h32,
    7'h31,
    7'h2C,
    7'h2A,
    7'h29,
    7'h26,
    7'h25,
    7'h23,
    7'h1C,
    7'h1A,
    7'h19,
    7'h16,
    7'h15,
    7'h13,
    7'h0E,
    7'h0D,
    7'h0B,
    7'h07
  };

  logic [6:0]  check;
  logic [38:0] flip;
  logic        check_bit_error;

  // Recompute the check bits
  assign check = {
    ^(code[38:0] & ROW6),
    ^(code[38:0] & ROW5),
    ^(code[38:0] & ROW4),
    ^(code[38:0] & ROW3),
    ^(code[38:0] & ROW2),
    ^(code[38:0] & ROW1),
    ^(code[38:0] & ROW0)
  };

  assign syndrome = check ^ code[45:39];

  // Locate a single error
  always_comb begin
    for (int i = 0; i < 39; i++) begin
      flip[i] = (syndrome == COLUMNS[i*7 +: 7]);
    end
  end

  assign check_bit_error = (syndrome != '0) & ((syndrome & (syndrome - 7'd1)) == '0);
  assign info            = code[38:0] ^ flip;
  assign corrected       = (|flip) | check_bit_error;
  assign uncorrectable   = (syndrome != '0) & ~corrected;

endmodule
