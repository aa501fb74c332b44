// Last-value store: four banks by index[1:0], a row holds two instruments by index[2]
//
// A tick reads its word at P2 and writes it back at P3 with its own half replaced, so the read data of a bank feeds
// that bank's write data. A pop reads at Q1 and picks its half in the following cycle. The pick and the tick
// pipeline keep the three kinds of access on distinct edges of each bank.
module tfe_part_store
  import tfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Tick read at P2 and write at P3
  input  logic                 tick_read,
  input  logic [7:0]           tick_read_row,
  input  logic [1:0]           tick_read_bank,
  input  logic                 tick_write,
  input  logic [INDEX_W-1:0]   tick_write_index,
  input  logic [63:0]          tick_payload,

  // Pop read at Q1, payload chosen before Q2
  input  logic                 pop_read,
  input  logic [7:0]           pop_read_row,
  input  logic [1:0]           pop_read_bank,
  input  logic [2:0]           pop_select,
  output logic [63:0]          pop_payload,

  // March engine
  input  logic                 bist_select,
  input  logic                 march_access,
  input  logic                 march_write,
  input  logic [7:0]           march_address,
  input  logic                 march_data,
  input  logic                 march_mask_test,
  input  logic                 march_clear,
  output logic [LVS_MACROS-1:0] fail
);

  logic [127:0] bank_data [LVS_MACROS];
  logic [127:0] pop_word;

  for (genvar b = 0; b < LVS_MACROS; b++) begin : g_bank
    logic         read_here;
    logic         write_here;
    logic         pop_here;
    logic         enable;
    logic [7:0]   address;
    logic [127:0] merged;

    assign read_here = tick_read && (tick_read_bank == b[1:0]);
    assign write_here = tick_write && (tick_write_index[1:0] == b[1:0]);
    assign pop_here = pop_read && (pop_read_bank == b[1:0]);
    assign enable = read_here || write_here || pop_here;

    always_comb begin
      if (write_here) begin
        address = tick_write_index[10:3];
      end else if (read_here) begin
        address = tick_read_row;
      end else begin
        address = pop_read_row;
      end
    end

    // Slot merge of the tick's read-modify-write
    assign merged = tick_write_index[2] ? {tick_payload, bank_data[b][63:0]}
                                        : {bank_data[b][127:64], tick_payload};

    tfe_part_sram_port #(
      .WIDTH (128)
    ) u_port (
      .clk             (clk),
      .rst_n           (rst_n),
      .enable          (enable),
      .write           (write_here),
      .address         (address),
      .write_data      (merged),
      .read_data       (bank_data[b]),
      .bist_select     (bist_select),
      .march_access    (march_access),
      .march_write     (march_write),
      .march_address   (march_address),
      .march_data      (march_data),
      .march_mask_test (march_mask_test),
      .march_clear     (march_clear),
      .fail            (fail[b])
    );

    assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0({read_here, write_here, pop_here}));
  end

  assign pop_word = bank_data[pop_select[1:0]];
  assign pop_payload = pop_select[2] ? pop_word[127:64] : pop_word[63:0];

endmodule
