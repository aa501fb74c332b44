// Egress output buffer and output register
//
// Updates enter a small buffer at Q2 and move into the output register, which drives egress_valid and egress_data
// straight from flops and holds them until egress_ready is seen high. Because egress_ready arrives late, it reaches
// only the output register's hold select and one flop. The buffer's read pointer and the credit return follow a
// cycle later from that flop, and the read side adds the move of the last edge to the pointer in the meantime.
module tfe_part_egress
  import tfe_pkg::*;
#(
  parameter int EGRESS_DEPTH = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                write_valid,
  input  logic [UPDATE_W-1:0] write_data,
  output logic                moved,

  input  logic                egress_ready,
  output logic                egress_valid,
  output logic [UPDATE_W-1:0] egress_data
);

  // Pointers cover up to four entries
  localparam int POINTER_W = 2;

  logic [UPDATE_W-1:0]  entry [EGRESS_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] read_next;
  logic [POINTER_W:0]   stored;
  logic [POINTER_W:0]   available;
  logic                 output_load;
  logic                 take;

  // Buffer entries
  for (genvar e = 0; e < EGRESS_DEPTH; e++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = write_valid && (write_pointer == POINTER_W'(e));

    tfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [UPDATE_W-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entry[e] = value;
  end

  // The move of the last edge is already out of the buffer
  assign read_next = read_pointer + POINTER_W'(moved);
  assign available = stored - {{POINTER_W{1'b0}}, moved};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + POINTER_W'(1);
      end
      read_pointer <= read_next;
      stored <= available + {{POINTER_W{1'b0}}, write_valid};
    end
  end

  // Output register
  assign output_load = !egress_valid || egress_ready;
  assign take = output_load && (available != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_valid <= 1'b0;
      moved <= 1'b0;
    end else begin
      moved <= take;
      if (output_load) begin
        egress_valid <= (available != '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      egress_data <= entry[read_next];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) stored <= (POINTER_W + 1)'(EGRESS_DEPTH));

endmodule
