// Hsiao (39,32) single-error correction from a registered syndrome
module tfe_hsiao_decode (
  input  logic [31:0] word,
  input  logic [6:0]  syndrome,
  output logic [31:0] data,
  output logic        single_error,
  output logic        double_error
);

  import tfe_ecc_pkg::HSIAO_COLUMNS;

  logic [31:0] flip;
  logic        check_bit_error;

  for (genvar i = 0; i < 32; i++) begin : g_flip
    assign flip[i] = syndrome == HSIAO_COLUMNS[7 * i +: 7];
  end

  // A unit syndrome is an error in a check bit, so the data is good as read
  assign check_bit_error = (syndrome != 7'd0) && ((syndrome & (syndrome - 7'd1)) == 7'd0);

  assign data = word ^ flip;
  assign single_error = check_bit_error || (|flip);
  assign double_error = (syndrome != 7'd0) && !single_error;

endmodule
