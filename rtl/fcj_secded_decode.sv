// SECDED decoder for one buffer lane

module fcj_secded_decode (
  input  logic [45:0] code,
  output logic [38:0] info,
  output logic [6:0]  syndrome,
  output logic        corrected,
  output logic        uncorrectable
);

  // Same column order as the encoder
  function automatic logic [39*7-1:0] make_columns();
    int found;
    found = 0;
    make_columns = '0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 1; value < 128; value++) begin
        if ($countones(value[6:0]) == weight && found < 39) begin
          make_columns[found*7 +: 7] = value[6:0];
          found++;
        end
      end
    end
  endfunction

  localparam logic [39*7-1:0] COLUMNS = make_columns();

  // Regroup the columns into one mask per check bit
  function automatic logic [7*39-1:0] make_rows();
    for (int row = 0; row < 7; row++) begin
      for (int i = 0; i < 39; i++) begin
        make_rows[row*39 + i] = COLUMNS[i*7 + row];
      end
    end
  endfunction

  localparam logic [7*39-1:0] ROWS = make_rows();

  logic [6:0]  check;
  logic [38:0] flip;
  logic        check_bit_error;

  // Recompute the check bits
  always_comb begin
    for (int row = 0; row < 7; row++) begin
      check[row] = ^(code[38:0] & ROWS[row*39 +: 39]);
    end
  end

  assign syndrome = check ^ code[45:39];

  // Locate a single error
  always_comb begin
    for (int i = 0; i < 39; i++) begin
      flip[i] = (syndrome == COLUMNS[i*7 +: 7]);
    end
  end

  assign check_bit_error = ($countones(syndrome) == 1);
  assign info            = code[38:0] ^ flip;
  assign corrected       = (|flip) | check_bit_error;
  assign uncorrectable   = (syndrome != '0) & ~corrected;

endmodule
