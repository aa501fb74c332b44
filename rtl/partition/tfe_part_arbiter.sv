// Round-robin arbiter, priority starting above the last grant taken
module tfe_part_arbiter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_before;
  logic [WIDTH-1:0] plain_before;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;
  logic             masked_any;

  assign masked = request & above;

  // Prefix ORs in log depth: bit i is set when a lower request exists
  localparam int LEVELS = (WIDTH > 16) ? 5 : 4;

  logic [WIDTH-1:0] masked_span [LEVELS+1];
  logic [WIDTH-1:0] plain_span [LEVELS+1];

  assign masked_span[0] = {masked[WIDTH-2:0], 1'b0};
  assign plain_span[0] = {request[WIDTH-2:0], 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_join
        assign masked_span[level+1][i] = masked_span[level][i] | masked_span[level][i-SPAN];
        assign plain_span[level+1][i] = plain_span[level][i] | plain_span[level][i-SPAN];
      end else begin : g_pass
        assign masked_span[level+1][i] = masked_span[level][i];
        assign plain_span[level+1][i] = plain_span[level][i];
      end
    end
  end

  assign masked_before = masked_span[LEVELS];
  assign plain_before = plain_span[LEVELS];

  assign masked_grant = masked & ~masked_before;
  assign plain_grant = request & ~plain_before;
  assign masked_any = |masked;
  assign grant = masked_any ? masked_grant : plain_grant;

  // The prefix of the winning search marks every position above the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '0;
    end else if (advance && (|request)) begin
      above <= masked_any ? masked_before : plain_before;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(grant));

endmodule
