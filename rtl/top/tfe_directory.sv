// Two-way hashed directory of locate codes, one 2048x39 SRAM per way.
// Each cycle goes to one user in priority order: a lookup, the init sweep,
// then a host read or write, with the March engine taking both ways in BIST.
// A cycle after an accepted beat is kept for its lookup whatever its type, and
// beats come at most every other cycle, so a host access waits at most one
// cycle. Read data of each way is registered in the cycle after its read.
module tfe_directory (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [10:0][15:0] hash0_rows,
  input  logic [10:0][15:0] hash1_rows,
  input  logic              lookup_slot,
  input  logic              lookup_valid,
  input  logic [15:0]       lookup_locate,
  input  logic              host_request,
  input  logic              host_write,
  input  logic              host_way,
  input  logic [15:0]       host_locate,
  input  logic [10:0]       host_row,
  input  logic [31:0]       host_data,
  input  logic [6:0]        host_invert,
  output logic              host_grant,
  input  logic              sweep_start,
  output logic              sweep_busy,
  input  logic              bist_enable,
  input  logic              bist_start,
  output logic              bist_done,
  output logic [1:0]        bist_fail,
  output logic [38:0]       way0_word,
  output logic [38:0]       way1_word,
  output logic [6:0]        way0_syndrome,
  output logic [6:0]        way1_syndrome
);

  logic [1:0][10:0]  lookup_row;
  logic [1:0][10:0]  host_hash_row;
  logic [1:0][10:0]  host_address;
  logic [10:0]       sweep_row;
  logic [6:0]        host_check;
  logic [38:0]       host_word;
  logic [1:0]        bist_select;
  logic              march_enable;
  logic              march_write;
  logic [10:0]       march_address;
  logic              march_ones;
  logic [1:0]        func_enable;
  logic              func_write;
  logic [1:0][10:0]  func_address;
  logic [38:0]       func_data;
  logic [1:0]        sram_enable;
  logic [1:0]        sram_write;
  logic [1:0][10:0]  sram_address;
  logic [1:0][38:0]  sram_write_data;
  logic [1:0][38:0]  sram_read_data;
  logic [1:0]        read_issued;
  logic [1:0][38:0]  word;
  logic [1:0][6:0]   syndrome;

  // Hashes of the lookup. Host writes have their own pair, to keep a mux off
  // the path from the feed register to the SRAM address.
  tfe_hash u_lookup_hash0 (
    .rows   (hash0_rows),
    .locate (lookup_locate),
    .row    (lookup_row[0])
  );

  tfe_hash u_lookup_hash1 (
    .rows   (hash1_rows),
    .locate (lookup_locate),
    .row    (lookup_row[1])
  );

  tfe_hash u_host_hash0 (
    .rows   (hash0_rows),
    .locate (host_locate),
    .row    (host_hash_row[0])
  );

  tfe_hash u_host_hash1 (
    .rows   (hash1_rows),
    .locate (host_locate),
    .row    (host_hash_row[1])
  );

  // Host word with its check bits
  tfe_hsiao_encode u_encode (
    .data  (host_data),
    .check (host_check)
  );

  assign host_word = {host_check ^ host_invert, host_data};
  assign host_grant = host_request && !lookup_slot && !sweep_busy && !(|bist_select);

  // Init sweep writes zero words, whose check bits are zero too
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_row <= 11'd0;
    end else if (sweep_start) begin
      sweep_busy <= 1'b1;
      sweep_row <= 11'd0;
    end else if (sweep_busy && !lookup_slot && !(|bist_select)) begin
      sweep_row <= sweep_row + 11'd1;
      if (sweep_row == 11'd2047) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // Functional port
  assign func_write = !lookup_slot && (sweep_busy || host_write);
  assign func_data = sweep_busy ? 39'd0 : host_word;

  for (genvar w = 0; w < 2; w++) begin : g_func
    assign func_enable[w] = lookup_valid || (!lookup_slot && (sweep_busy || (host_request && (host_way == w))));

    assign host_address[w] = host_write ? host_hash_row[w] : host_row;

    always_comb begin
      if (lookup_slot) begin
        func_address[w] = lookup_row[w];
      end else if (sweep_busy) begin
        func_address[w] = sweep_row;
      end else begin
        func_address[w] = host_address[w];
      end
    end
  end

  // March engine
  tfe_directory_march u_march (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_enable (bist_enable),
    .start       (bist_start),
    .way0_word   (word[0]),
    .way1_word   (word[1]),
    .enable      (march_enable),
    .write       (march_write),
    .address     (march_address),
    .ones        (march_ones),
    .done        (bist_done),
    .fail        (bist_fail)
  );

  // Ways, each with a local copy of the BIST select next to its mux
  for (genvar w = 0; w < 2; w++) begin : g_way
    logic data_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bist_select[w] <= 1'b0;
      end else begin
        bist_select[w] <= bist_enable;
      end
    end

    assign sram_enable[w] = bist_select[w] ? march_enable : func_enable[w];
    assign sram_write[w] = bist_select[w] ? march_write : func_write;
    assign sram_address[w] = bist_select[w] ? march_address : func_address[w];
    assign sram_write_data[w] = bist_select[w] ? {39{march_ones}} : func_data;

    tfe_sram_2048x39 u_sram (
      .clk        (clk),
      .enable     (sram_enable[w]),
      .write      (sram_write[w]),
      .address    (sram_address[w]),
      .write_data (sram_write_data[w]),
      .read_data  (sram_read_data[w])
    );

    // Data register, with the syndrome computed ahead of it to shorten the
    // correction cycle that follows
    logic [6:0] read_check;

    tfe_hsiao_encode u_check (
      .data  (sram_read_data[w][31:0]),
      .check (read_check)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_issued[w] <= 1'b0;
      end else begin
        read_issued[w] <= sram_enable[w] && !sram_write[w];
      end
    end

    tfe_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (read_issued[w]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      word[w] <= sram_read_data[w];
      syndrome[w] <= read_check ^ sram_read_data[w][38:32];
    end
  end

  assign way0_word = word[0];
  assign way1_word = word[1];
  assign way0_syndrome = syndrome[0];
  assign way1_syndrome = syndrome[1];

  // The mode changes only while no functional access is made
  assert property (@(posedge clk) disable iff (!rst_n) !((bist_select[0] != bist_enable) && ((|func_enable) || march_enable)));

endmodule
