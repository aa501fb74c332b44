// Subscribed bits (SUB) and pending bits (PEND) with their macro ports
//
// SUB macro m holds clients 16m to 16m+15 in 16-bit lanes, eight instruments per row. PEND macro 4s+b holds the
// same clients of set s for bank b, four instruments per row, and is written under a bit mask. A tick reads both at
// P2 and sets its new pending bits at P3, and a pop clears one bit at Q1. The config unit reads at any edge without
// a tick's P2 read, and the init sweep uses the edges that no tick takes. The tick owns its bank's write port at P3 even when it sets no bit, so only the
// write mask waits for the read data, and the lane selects are one-hot flops loaded at P2.
module tfe_part_flags
  import tfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Tick read at P2, lanes returned before P3, pending bits set at P3
  input  logic                 tick_read,
  input  logic [INDEX_W-1:0]   tick_read_index,
  input  logic                 tick_write,
  input  logic [6:0]           tick_write_row,
  input  logic [1:0]           tick_write_bank,
  input  logic [CLIENTS-1:0]   tick_full,
  output logic [CLIENTS-1:0]   tick_subscribed,
  output logic [CLIENTS-1:0]   tick_pending,

  // Pop clear at Q1
  input  logic                 pop_clear,
  input  logic [CLIENT_W-1:0]  pop_client,
  input  logic [INDEX_W-1:0]   pop_index,

  // Config unit
  input  logic                 cfg_sub_read,
  input  logic                 cfg_sub_write,
  input  logic                 cfg_pend_read,
  input  logic [CLIENT_W-1:0]  cfg_client,
  input  logic [INDEX_W-1:0]   cfg_index,
  input  logic [127:0]         cfg_sub_word,
  output logic [127:0]         cfg_sub_data,
  output logic                 cfg_pend_bit,

  // Init sweep
  input  logic                 init_active,
  input  logic [7:0]           init_row,

  // March engine
  input  logic                 bist_select,
  input  logic                 march_access,
  input  logic                 march_write,
  input  logic [7:0]           march_address,
  input  logic                 march_data,
  input  logic                 march_mask_test,
  input  logic                 march_mask_odd,
  input  logic                 march_clear,
  output logic [SUB_MACROS-1:0]  sub_fail,
  output logic [PEND_MACROS-1:0] pend_fail
);

  logic [127:0] sub_data [SUB_MACROS];
  logic [63:0]  pend_data [SUB_MACROS][4];
  logic [63:0]  pop_mask;
  logic [63:0]  cfg_pend_word;
  logic         cfg_set;
  logic         pop_set;
  logic [7:0]   sub_lane;
  logic [3:0]   tick_bank;
  logic [3:0]   pend_lane [4];
  logic [CLIENTS-1:0] tick_allowed;

  // Client set of a request: clients 16 and up exist only with two SUB macros
  assign cfg_set = (SUB_MACROS > 1) && cfg_client[4];
  assign pop_set = (SUB_MACROS > 1) && pop_client[4];

  // One-hot lane selects of the tick, loaded at P2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sub_lane <= '0;
      tick_bank <= '0;
      for (int b = 0; b < 4; b++) begin
        pend_lane[b] <= '0;
      end
    end else begin
      for (int h = 0; h < 8; h++) begin
        sub_lane[h] <= tick_read && (tick_read_index[2:0] == 3'(h));
      end
      for (int b = 0; b < 4; b++) begin
        tick_bank[b] <= tick_read && (tick_read_index[1:0] == 2'(b));
        for (int l = 0; l < 4; l++) begin
          pend_lane[b][l] <= tick_read && (tick_read_index[1:0] == 2'(b)) && (tick_read_index[3:2] == 2'(l));
        end
      end
    end
  end

  // SUB macros
  for (genvar m = 0; m < SUB_MACROS; m++) begin : g_sub
    logic         cfg_here;
    logic         enable;
    logic         write;
    logic [7:0]   address;
    logic [127:0] write_data;

    assign cfg_here = (cfg_sub_read || cfg_sub_write) && (cfg_set == m[0]);
    assign enable = tick_read || cfg_here || init_active;
    assign write = (cfg_sub_write && cfg_here) || init_active;

    always_comb begin
      if (tick_read) begin
        address = tick_read_index[10:3];
      end else if (init_active) begin
        address = init_row;
      end else begin
        address = cfg_index[10:3];
      end
    end

    assign write_data = init_active ? 128'd0 : cfg_sub_word;

    tfe_part_sram_port #(
      .WIDTH (128)
    ) u_port (
      .clk             (clk),
      .rst_n           (rst_n),
      .enable          (enable),
      .write           (write),
      .address         (address),
      .write_data      (write_data),
      .read_data       (sub_data[m]),
      .bist_select     (bist_select),
      .march_access    (march_access),
      .march_write     (march_write),
      .march_address   (march_address),
      .march_data      (march_data),
      .march_mask_test (march_mask_test),
      .march_clear     (march_clear),
      .fail            (sub_fail[m])
    );

    assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0({tick_read, cfg_here, init_active}));
  end

  // Subscribed lanes of the tick, zero without a tick
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      tick_subscribed[c] = 1'b0;
      for (int h = 0; h < 8; h++) begin
        tick_subscribed[c] = tick_subscribed[c] | (sub_lane[h] & sub_data[c / 16][16 * h + (c % 16)]);
      end
    end
  end

  assign tick_allowed = tick_subscribed & ~tick_full;

  assign cfg_sub_data = sub_data[cfg_set];

  // Pop clear mask
  always_comb begin
    pop_mask = '0;
    pop_mask[{pop_index[3:2], pop_client[3:0]}] = 1'b1;
  end

  // PEND macros, set s and bank b
  for (genvar s = 0; s < SUB_MACROS; s++) begin : g_set
    for (genvar b = 0; b < 4; b++) begin : g_bank
      localparam int K = 4 * s + b;

      logic [63:0] tick_mask;
      logic        tick_here;
      logic        pop_here;
      logic        init_here;
      logic        read_here;
      logic        write_enable;
      logic [6:0]  write_address;
      logic [63:0] write_data;
      logic [63:0] other_mask;
      logic [63:0] write_mask;

      // New pending bits of the tick, read from this bank's own word; zero on other banks
      always_comb begin
        tick_mask = '0;
        for (int l = 0; l < 4; l++) begin
          for (int j = 0; j < 16; j++) begin
            if (16 * s + j < CLIENTS) begin
              tick_mask[16 * l + j] = pend_lane[b][l] & tick_allowed[16 * s + j] & ~pend_data[s][b][16 * l + j];
            end
          end
        end
      end

      // Port arbitration from flops only; the tick's mask joins last
      assign tick_here = tick_bank[b];
      assign pop_here = pop_clear && (pop_index[1:0] == b[1:0]) && (pop_set == s[0]);
      assign init_here = init_active && !init_row[7];
      assign write_enable = tick_here || pop_here || init_here;

      always_comb begin
        if (tick_here) begin
          write_address = tick_write_row;
          other_mask = '0;
        end else if (pop_here) begin
          write_address = pop_index[10:4];
          other_mask = pop_mask;
        end else begin
          write_address = init_row[6:0];
          other_mask = '1;
        end
      end

      assign write_data = {64{tick_here}};
      assign write_mask = tick_mask | other_mask;

      assign read_here = (tick_read && (tick_read_index[1:0] == b[1:0]))
                         || (cfg_pend_read && (cfg_index[1:0] == b[1:0]) && (cfg_set == s[0]));

      tfe_part_regfile_port u_port (
        .clk             (clk),
        .rst_n           (rst_n),
        .read_enable     (read_here),
        .read_address    (tick_read ? tick_read_index[10:4] : cfg_index[10:4]),
        .read_data       (pend_data[s][b]),
        .write_enable    (write_enable),
        .write_address   (write_address),
        .write_data      (write_data),
        .write_mask      (write_mask),
        .bist_select     (bist_select),
        .march_access    (march_access),
        .march_write     (march_write),
        .march_address   (march_address),
        .march_data      (march_data),
        .march_mask_test (march_mask_test),
        .march_mask_odd  (march_mask_odd),
        .march_clear     (march_clear),
        .fail            (pend_fail[K])
      );

      assert property (@(posedge clk) disable iff (!rst_n)
        $onehot0({tick_here, pop_here, init_here}));

      assert property (@(posedge clk) disable iff (!rst_n)
        tick_here == (tick_write && (tick_write_bank == b[1:0])));
    end
  end

  // Pending lanes of the tick, zero without a tick
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      tick_pending[c] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        for (int l = 0; l < 4; l++) begin
          tick_pending[c] = tick_pending[c] | (pend_lane[b][l] & pend_data[c / 16][b][16 * l + (c % 16)]);
        end
      end
    end
  end

  assign cfg_pend_word = pend_data[cfg_set][cfg_index[1:0]];
  assign cfg_pend_bit = cfg_pend_word[{cfg_index[3:2], cfg_client[3:0]}];

  // Ordering at a bank: no pop at an edge where a tick holds the same bank, and no query or subscription read at a
  // tick's P2 edge. A query at a tick's P3 edge on its bank reads the PEND word from before that edge's write.
  assert property (@(posedge clk) disable iff (!rst_n) !(tick_read && (cfg_pend_read || cfg_sub_read)));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(pop_clear && tick_read && (pop_index[1:0] == tick_read_index[1:0])));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(pop_clear && tick_write && (pop_index[1:0] == tick_write_bank)));

endmodule
