// Behavioural model of the fakeregfile_128x64 macro, with the pins of its LEF
module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // Bridged write-mask line
  // A run given +mask_bridge_source=S and +mask_bridge_column=C gets a short in every instance, by which column C
  // is also written whenever mask bit S is set. The plusargs keep this model free of the testbench's packages,
  // because the simulations of the own checks take it alone.
  integer bridge_source = -1;
  integer bridge_column = -1;
  wire [63:0] write_mask;

  initial begin
    if (!$value$plusargs("mask_bridge_source=%d", bridge_source) ||
        !$value$plusargs("mask_bridge_column=%d", bridge_column)) begin
      bridge_source = -1;
      bridge_column = -1;
    end
  end

  assign write_mask = (bridge_source >= 0 && wmask_in[bridge_source]) ? wmask_in | (64'd1 << bridge_column)
                                                                      : wmask_in;

  // Read returns the word as it was before a write on the same edge
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~write_mask) | (wdata_in & write_mask);
  end

endmodule
