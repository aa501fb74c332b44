// Reset synchronizer, two flops, raw reset selected in test mode
module tfe_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // No reset on these flops, since ASAP7 scan flops have none
  always_ff @(posedge clk) begin
    stage1 <= raw_rst_n;
    stage2 <= stage1;
  end

  assign rst_n = test_mode ? raw_rst_n : stage2;

endmodule
