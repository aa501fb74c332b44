// Tick register of one pair, placed in the spine beside its partitions
module tfe_pair_station (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tick_valid_in,
  input  logic [10:0] tick_index_in,
  input  logic [7:0]  tick_type_in,
  input  logic [63:0] tick_payload_in,
  output logic        tick_valid,
  output logic [10:0] tick_index,
  output logic [7:0]  tick_type,
  output logic [63:0] tick_payload
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_valid <= 1'b0;
    end else begin
      tick_valid <= tick_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    tick_index <= tick_index_in;
    tick_type <= tick_type_in;
    tick_payload <= tick_payload_in;
  end

endmodule
