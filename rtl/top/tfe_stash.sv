// Eight-entry stash of locate codes that fit neither directory way
module tfe_stash (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [2:0]  write_entry,
  input  logic [27:0] write_word,
  input  logic [2:0]  read_entry,
  output logic [27:0] read_word,
  input  logic [15:0] lookup_locate,
  output logic        hit,
  output logic [10:0] hit_index
);

  logic [7:0][27:0] entry;
  logic [7:0]       match;
  logic [7:0]       first;
  logic [8:0][10:0] index_or;
  logic [10:0]      match_index;

  // Entries {valid, locate, index}
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_load;
    logic        entry_clk;
    logic [27:0] value;

    assign entry_load = (write_enable && (write_entry == i)) || !rst_n;

    tfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        value <= 28'd0;
      end else begin
        value <= write_word;
      end
    end

    assign entry[i] = value;

    assign match[i] = entry[i][27] && (entry[i][26:11] == lookup_locate);
  end

  assign read_word = entry[read_entry];

  // Lowest matching entry wins
  assign index_or[0] = 11'd0;

  for (genvar i = 0; i < 8; i++) begin : g_first
    if (i == 0) begin : g_lowest
      assign first[i] = match[i];
    end else begin : g_higher
      assign first[i] = match[i] && !(|match[i-1:0]);
    end
    assign index_or[i + 1] = index_or[i] | ({11{first[i]}} & entry[i][10:0]);
  end

  assign match_index = index_or[8];

  // Compare result at edge 2, beside the directory data registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else begin
      hit <= |match;
    end
  end

  always_ff @(posedge clk) begin
    hit_index <= match_index;
  end

endmodule
