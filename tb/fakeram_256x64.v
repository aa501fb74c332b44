// Behavioural model of the fakeram_256x64 macro, with the stuck cells that the testbench places
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:255];

  // Write, then the old word on the read port, as the kit's model with its write fixed
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int j = 0; j < 256; j++)
          mem[j] <= 'x;
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // Stuck cells
  // They are written back at every falling edge, after the rising edge's write, so that each read sees them.
  tfe_fault_pkg::fault_t stuck [$];
  int seen = 0;

  always @(negedge clk) begin
    if (seen != tfe_fault_pkg::changes) begin
      seen = tfe_fault_pkg::changes;
      tfe_fault_pkg::faults_of($sformatf("%m"), stuck);
    end
    foreach (stuck[i])
      mem[stuck[i].row][stuck[i].column] = stuck[i].value;
  end

endmodule
