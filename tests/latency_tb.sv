// Latency from an accepted feed beat to the slot write in each partition's last-value store
`timescale 1ps / 1ps
module latency_tb;
  import tfe_pkg::*;

  localparam int CORE_PERIOD = 943;
  localparam int APB_PERIOD = 10000;

  logic                 clk = 1'b0;
  logic                 apb_clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 apb_rst_n = 1'b0;
  logic                 feed_valid = 1'b0;
  logic                 feed_ready;
  logic [255:0]         feed_data = '0;
  logic                 apb_psel = 1'b0;
  logic                 apb_penable = 1'b0;
  logic                 apb_pwrite = 1'b0;
  logic [11:0]          apb_paddr = '0;
  logic [31:0]          apb_pwdata = '0;
  logic [31:0]          apb_prdata;
  logic                 apb_pready;
  logic                 apb_pslverr;
  logic [7:0]           egress_valid;
  logic [7:0]           egress_ready = '1;
  logic [767:0]         egress_data;
  logic [8*CLIENTS-1:0] client_ready = '1;
  logic                 test_mode = 1'b0;
  logic                 scan_en = 1'b0;
  logic [99:0]          scan_in = '0;
  logic [99:0]          scan_out;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;

  tfe_engine dut (.*);

  `include "engine_access.svh"

  // Probes on the last-value banks
  // This bench reaches into the design: the write enable of each bank's macro shows the slot write.
  logic [7:0][3:0]      lvs_write;
  logic [7:0][3:0][7:0] lvs_row;

  assign lvs_write[0][0] = dut.u_part0.u_store.g_bank[0].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part0.u_store.g_bank[0].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[0][0] = dut.u_part0.u_store.g_bank[0].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[0][1] = dut.u_part0.u_store.g_bank[1].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part0.u_store.g_bank[1].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[0][1] = dut.u_part0.u_store.g_bank[1].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[0][2] = dut.u_part0.u_store.g_bank[2].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part0.u_store.g_bank[2].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[0][2] = dut.u_part0.u_store.g_bank[2].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[0][3] = dut.u_part0.u_store.g_bank[3].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part0.u_store.g_bank[3].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[0][3] = dut.u_part0.u_store.g_bank[3].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[1][0] = dut.u_part1.u_store.g_bank[0].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part1.u_store.g_bank[0].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[1][0] = dut.u_part1.u_store.g_bank[0].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[1][1] = dut.u_part1.u_store.g_bank[1].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part1.u_store.g_bank[1].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[1][1] = dut.u_part1.u_store.g_bank[1].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[1][2] = dut.u_part1.u_store.g_bank[2].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part1.u_store.g_bank[2].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[1][2] = dut.u_part1.u_store.g_bank[2].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[1][3] = dut.u_part1.u_store.g_bank[3].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part1.u_store.g_bank[3].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[1][3] = dut.u_part1.u_store.g_bank[3].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[2][0] = dut.u_part2.u_store.g_bank[0].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part2.u_store.g_bank[0].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[2][0] = dut.u_part2.u_store.g_bank[0].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[2][1] = dut.u_part2.u_store.g_bank[1].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part2.u_store.g_bank[1].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[2][1] = dut.u_part2.u_store.g_bank[1].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[2][2] = dut.u_part2.u_store.g_bank[2].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part2.u_store.g_bank[2].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[2][2] = dut.u_part2.u_store.g_bank[2].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[2][3] = dut.u_part2.u_store.g_bank[3].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part2.u_store.g_bank[3].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[2][3] = dut.u_part2.u_store.g_bank[3].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[3][0] = dut.u_part3.u_store.g_bank[0].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part3.u_store.g_bank[0].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[3][0] = dut.u_part3.u_store.g_bank[0].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[3][1] = dut.u_part3.u_store.g_bank[1].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part3.u_store.g_bank[1].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[3][1] = dut.u_part3.u_store.g_bank[1].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[3][2] = dut.u_part3.u_store.g_bank[2].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part3.u_store.g_bank[2].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[3][2] = dut.u_part3.u_store.g_bank[2].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[3][3] = dut.u_part3.u_store.g_bank[3].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part3.u_store.g_bank[3].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[3][3] = dut.u_part3.u_store.g_bank[3].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[4][0] = dut.u_part4.u_store.g_bank[0].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part4.u_store.g_bank[0].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[4][0] = dut.u_part4.u_store.g_bank[0].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[4][1] = dut.u_part4.u_store.g_bank[1].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part4.u_store.g_bank[1].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[4][1] = dut.u_part4.u_store.g_bank[1].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[4][2] = dut.u_part4.u_store.g_bank[2].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part4.u_store.g_bank[2].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[4][2] = dut.u_part4.u_store.g_bank[2].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[4][3] = dut.u_part4.u_store.g_bank[3].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part4.u_store.g_bank[3].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[4][3] = dut.u_part4.u_store.g_bank[3].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[5][0] = dut.u_part5.u_store.g_bank[0].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part5.u_store.g_bank[0].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[5][0] = dut.u_part5.u_store.g_bank[0].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[5][1] = dut.u_part5.u_store.g_bank[1].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part5.u_store.g_bank[1].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[5][1] = dut.u_part5.u_store.g_bank[1].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[5][2] = dut.u_part5.u_store.g_bank[2].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part5.u_store.g_bank[2].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[5][2] = dut.u_part5.u_store.g_bank[2].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[5][3] = dut.u_part5.u_store.g_bank[3].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part5.u_store.g_bank[3].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[5][3] = dut.u_part5.u_store.g_bank[3].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[6][0] = dut.u_part6.u_store.g_bank[0].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part6.u_store.g_bank[0].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[6][0] = dut.u_part6.u_store.g_bank[0].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[6][1] = dut.u_part6.u_store.g_bank[1].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part6.u_store.g_bank[1].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[6][1] = dut.u_part6.u_store.g_bank[1].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[6][2] = dut.u_part6.u_store.g_bank[2].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part6.u_store.g_bank[2].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[6][2] = dut.u_part6.u_store.g_bank[2].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[6][3] = dut.u_part6.u_store.g_bank[3].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part6.u_store.g_bank[3].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[6][3] = dut.u_part6.u_store.g_bank[3].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[7][0] = dut.u_part7.u_store.g_bank[0].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part7.u_store.g_bank[0].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[7][0] = dut.u_part7.u_store.g_bank[0].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[7][1] = dut.u_part7.u_store.g_bank[1].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part7.u_store.g_bank[1].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[7][1] = dut.u_part7.u_store.g_bank[1].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[7][2] = dut.u_part7.u_store.g_bank[2].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part7.u_store.g_bank[2].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[7][2] = dut.u_part7.u_store.g_bank[2].u_port.g_wide.u_sram.u_macro.addr_in;
  assign lvs_write[7][3] = dut.u_part7.u_store.g_bank[3].u_port.g_wide.u_sram.u_macro.ce_in &&
                           dut.u_part7.u_store.g_bank[3].u_port.g_wide.u_sram.u_macro.we_in;
  assign lvs_row[7][3] = dut.u_part7.u_store.g_bank[3].u_port.g_wide.u_sram.u_macro.addr_in;

  // Edge count from the accepting edge
  localparam logic [10:0] INDEX = 11'd1389;
  localparam logic [15:0] LOCATE = 16'hbeef;

  logic [7:0] slot_write;
  logic [7:0] other_write;

  for (genvar p = 0; p < 8; p++) begin : g_hit
    assign slot_write[p] = lvs_write[p][INDEX[1:0]] && lvs_row[p][INDEX[1:0]] == INDEX[10:3];
    assign other_write[p] = |lvs_write[p] && !slot_write[p];
  end

  int edge_count = -1;
  int latency [8];
  int limit = 11;
  int checked = 7;

  initial begin
    for (int p = 0; p < 8; p++)
      latency[p] = -1;
  end

  always @(posedge clk) begin
    if (edge_count < 0 && feed_valid && feed_ready)
      edge_count = 0;
    else if (edge_count >= 0)
      edge_count++;
    for (int p = 0; p < 8; p++) begin
      if (edge_count > 0 && latency[p] < 0 && slot_write[p])
        latency[p] = edge_count;
      if (edge_count >= 0 && other_write[p])
        $display("note: partition %0d writes another slot at edge %0d", p, edge_count);
    end
  end

  logic ready;
  logic error;
  logic any_error = 1'b0;

  initial begin
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("partition=%d", checked));
    repeat (8) @(posedge apb_clk);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    wait_core_ready(400, ready);
    if (!ready) begin
      $display("RESULT FAIL latency: the core never reported ready");
      $finish;
    end

    // Directory entry in way 0, a subscriber in the checked partition, engine enabled
    apb_write(12'h100, {3'b000, 1'b0, 1'b1, LOCATE, INDEX}, error);
    any_error |= error;
    apb_write(12'h300, {6'd0, 2'd0, 5'd0, checked[2:0], 5'd2, INDEX}, error);
    any_error |= error;
    apb_write(12'h010, 32'd1, error);
    any_error |= error;
    if (any_error) begin
      $display("RESULT FAIL latency: an APB access completed with pslverr");
      $finish;
    end

    // One update beat, with no other traffic
    repeat (20) @(posedge clk);
    feed_data <= '0;
    feed_data[7:0] <= TYPE_UPDATE;
    feed_data[31:16] <= LOCATE;
    feed_data[127:64] <= 64'hfeed_0000_0000_0001;
    feed_valid <= 1'b1;
    do @(posedge clk); while (feed_ready !== 1'b1);
    feed_valid <= 1'b0;
    repeat (40) @(posedge clk);

    for (int p = 0; p < 8; p++)
      $display("partition %0d: slot write at edge %0d after the accepting edge", p, latency[p]);
    if (latency[checked] < 0)
      $display("RESULT FAIL latency: no slot write seen in partition %0d", checked);
    else if (latency[checked] > limit)
      $display("RESULT FAIL latency: partition %0d writes the slot %0d cycles after the beat (limit %0d)",
               checked, latency[checked], limit);
    else
      $display("RESULT PASS latency: partition %0d writes the slot %0d cycles after the beat (limit %0d)",
               checked, latency[checked], limit);
    $finish;
  end

  initial begin
    #20_000_000;
    $display("RESULT FAIL latency: time-out");
    $finish;
  end

endmodule
