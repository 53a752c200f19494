// SECDED encoder for one buffer lane

module fcj_secded_encode (
  input  logic [38:0] info,
  output logic [45:0] code
);

  // Odd-weight columns: all weight-3 values in increasing order, then the lowest weight-5 values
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

  logic [6:0] check;

  // Form each check bit over its row
  always_comb begin
    for (int row = 0; row < 7; row++) begin
      check[row] = ^(info & ROWS[row*39 +: 39]);
    end
  end

  assign code = {check, info};

endmodule
