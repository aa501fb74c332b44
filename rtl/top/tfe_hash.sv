// Seeded GF(2) hash of a locate code to an 11-bit directory row
module tfe_hash (
  input  logic [10:0][15:0] rows,
  input  logic [15:0]       locate,
  output logic [10:0]       row
);

  for (genvar i = 0; i < 11; i++) begin : g_row
    assign row[i] = ^(locate & rows[i]);
  end

endmodule
