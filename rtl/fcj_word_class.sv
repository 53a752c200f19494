// Transmission word classifier

module fcj_word_class
  import fcj_pkg::*;
(
  input  logic [31:0] data,
  input  logic [3:0]  ctrl,
  output logic        code_error,
  output logic        ordered_set,
  output logic        fill,
  output logic [2:0]  sequence_id,
  output logic        sof,
  output logic        eof,
  output logic        rrdy
);

  logic eof_type;
  logic eof_pattern;

  // Flags on bytes 2 to 0, or a flagged byte 3 that is not K28.5, mark a PCS code error
  assign code_error  = (ctrl[2:0] != 3'b000) || (ctrl[3] && data[31:24] != K28_5);
  assign ordered_set = (ctrl == CTRL_OS) && (data[31:24] == K28_5);

  // Fill words
  assign fill = ordered_set && (data == OS_IDLE || data == OS_ARBFF);

  // Primitive sequences, numbered from 1
  always_comb begin
    sequence_id = 3'd0;
    if (ordered_set) begin
      case (data)
        OS_NOS:  sequence_id = 3'd1;
        OS_OLS:  sequence_id = 3'd2;
        OS_LR:   sequence_id = 3'd3;
        OS_LRR:  sequence_id = 3'd4;
        default: sequence_id = 3'd0;
      endcase
    end
  end

  // Delimiters
  assign sof = ordered_set && (data == OS_SOFI2 || data == OS_SOFN2 || data == OS_SOFI3 || data == OS_SOFN3 || data == OS_SOFF);

  assign eof_type    = (data[23:16] == 8'h95) || (data[23:16] == 8'hB5);
  assign eof_pattern = (data[15:8] == data[7:0]) && (data[7:0] == 8'h75 || data[7:0] == 8'hD5 || data[7:0] == 8'hF5);
  assign eof         = ordered_set && eof_type && eof_pattern;

  assign rrdy = ordered_set && (data == OS_RRDY);

endmodule
