// Two-port register file with its BIST mux, local mode flop and comparator
module tfe_part_regfile_port (
  input  logic        clk,
  input  logic        rst_n,

  // Functional side
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,

  // March engine
  input  logic        bist_select,
  input  logic        march_access,
  input  logic        march_write,
  input  logic [7:0]  march_address,
  input  logic        march_data,
  input  logic        march_mask_test,
  input  logic        march_mask_odd,
  input  logic        march_clear,
  output logic        fail
);

  localparam logic [63:0] EVEN_BITS = {32{2'b01}};

  logic        bist_local;
  logic        march_enable;
  logic [63:0] march_mask;
  logic        macro_read_enable;
  logic [6:0]  macro_read_address;
  logic        macro_write_enable;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;
  logic        check_valid;
  logic        check_alternate;
  logic        check_value;
  logic [63:0] check_word;
  logic        mismatch;
  logic        access;

  // Local mode flop, kept so that synthesis does not merge it with those of the other macros
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_local <= 1'b0;
    end else begin
      bist_local <= bist_select;
    end
  end

  // The 128-row macro takes part in the lower half of the March address range only
  assign march_enable = march_access & ~march_address[7];

  always_comb begin
    if (!march_mask_test) begin
      march_mask = '1;
    end else if (march_mask_odd) begin
      march_mask = ~EVEN_BITS;
    end else begin
      march_mask = EVEN_BITS;
    end
  end

  // BIST mux
  assign macro_read_enable = bist_local ? (march_enable & ~march_write) : read_enable;
  assign macro_read_address = bist_local ? march_address[6:0] : read_address;
  assign macro_write_enable = bist_local ? (march_enable & march_write) : write_enable;
  assign macro_write_address = bist_local ? march_address[6:0] : write_address;
  assign macro_write_data = bist_local ? {64{march_data}} : write_data;
  assign macro_write_mask = bist_local ? march_mask : write_mask;

  tfe_regfile_128x64 u_regfile (
    .clk           (clk),
    .read_enable   (macro_read_enable),
    .read_address  (macro_read_address),
    .read_data     (read_data),
    .write_enable  (macro_write_enable),
    .write_address (macro_write_address),
    .write_data    (macro_write_data),
    .write_mask    (macro_write_mask)
  );

  // Comparator with sticky fail; the mask element always reads back the even bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_alternate <= 1'b0;
      check_value <= 1'b0;
    end else begin
      check_valid <= bist_local & march_enable & ~march_write;
      check_alternate <= march_mask_test;
      check_value <= march_data;
    end
  end

  assign check_word = check_alternate ? EVEN_BITS : {64{check_value}};

  assign mismatch = check_valid & (read_data != check_word);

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
  assign access = read_enable || write_enable;

  assert property (@(posedge clk) disable iff (!rst_n)
    !((bist_local != bist_select) && (access || $past(access) || $past(access, 2))));

  assert property (@(posedge clk) disable iff (!rst_n)
    !($past(bist_local != bist_select) && (access || $past(access, 3))));

endmodule
