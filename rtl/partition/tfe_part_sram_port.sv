// Single-port SRAM with its BIST mux, local mode flop and comparator
module tfe_part_sram_port #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,

  // Functional side
  input  logic             enable,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data,

  // March engine
  input  logic             bist_select,
  input  logic             march_access,
  input  logic             march_write,
  input  logic [7:0]       march_address,
  input  logic             march_data,
  input  logic             march_mask_test,
  input  logic             march_clear,
  output logic             fail
);

  logic             bist_local;
  logic             march_enable;
  logic             macro_enable;
  logic             macro_write;
  logic [7:0]       macro_address;
  logic [WIDTH-1:0] macro_write_data;
  logic             check_valid;
  logic             check_value;
  logic             mismatch;

  // Local mode flop, so the mux select is a short timed path. It is kept because synthesis would otherwise merge
  // the flops of all macros into one, whose select net then spans the partition.
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_local <= 1'b0;
    end else begin
      bist_local <= bist_select;
    end
  end

  // BIST mux
  assign march_enable = march_access & ~march_mask_test;
  assign macro_enable = bist_local ? march_enable : enable;
  assign macro_write = bist_local ? march_write : write;
  assign macro_address = bist_local ? march_address : address;
  assign macro_write_data = bist_local ? {WIDTH{march_data}} : write_data;

  if (WIDTH == 128) begin : g_wide
    tfe_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (macro_enable),
      .write      (macro_write),
      .address    (macro_address),
      .write_data (macro_write_data),
      .read_data  (read_data)
    );
  end else begin : g_narrow
    tfe_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (macro_enable),
      .write      (macro_write),
      .address    (macro_address),
      .write_data (macro_write_data),
      .read_data  (read_data)
    );
  end

  // Comparator with sticky fail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_value <= 1'b0;
    end else begin
      check_valid <= bist_local & march_enable & ~march_write;
      check_value <= march_data;
    end
  end

  assign mismatch = check_valid & (read_data != {WIDTH{check_value}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (march_clear) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

  // No functional access while the mux select moves
  assert property (@(posedge clk) disable iff (!rst_n)
    !((bist_local != bist_select) && (enable || $past(enable) || $past(enable, 2))));

  assert property (@(posedge clk) disable iff (!rst_n)
    !($past(bist_local != bist_select) && (enable || $past(enable, 3))));

endmodule
