// Hsiao (39,32) check bits
module tfe_hsiao_encode (
  input  logic [31:0] data,
  output logic [6:0]  check
);

  import tfe_ecc_pkg::HSIAO_COLUMNS;

  for (genvar j = 0; j < 7; j++) begin : g_check
    logic [31:0] taps;
    for (genvar i = 0; i < 32; i++) begin : g_tap
      assign taps[i] = data[i] & HSIAO_COLUMNS[7 * i + j];
    end
    assign check[j] = ^taps;
  end

endmodule
