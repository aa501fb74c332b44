// Event counters of the core, 32 bits, wrapping, cleared by a write
module tfe_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             feed_beat,
  input  logic             type_drop,
  input  logic             miss,
  input  logic             ecc_drop,
  input  logic [1:0]       corrected,
  input  logic [4:0]       clear,
  output logic [4:0][31:0] count
);

  logic [4:0][31:0] step;

  // Counter order: feed, miss, type drop, ECC drop, ECC corrected
  assign step[0] = {31'd0, feed_beat};
  assign step[1] = {31'd0, miss};
  assign step[2] = {31'd0, type_drop};
  assign step[3] = {31'd0, ecc_drop};
  assign step[4] = {30'd0, corrected};

  // A clearing write wins over a count in the same cycle
  for (genvar i = 0; i < 5; i++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[i] <= 32'd0;
      end else if (clear[i]) begin
        count[i] <= 32'd0;
      end else begin
        count[i] <= count[i] + step[i];
      end
    end
  end

endmodule
