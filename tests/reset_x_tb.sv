// Four-state reset check: no control output of the engine is unknown once both resets have taken hold
`timescale 1ps / 1ps
module reset_x_tb;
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

  // Output monitors
  // Sampling starts once each reset has been low for more than the three edges of its synchronizer and output flop.
  logic core_watch = 1'b0;
  logic apb_watch = 1'b0;
  int   core_samples = 0;
  int   apb_samples = 0;
  int   unknown = 0;
  int   updates = 0;

  always @(negedge clk) begin
    if (core_watch) begin
      core_samples++;
      if ($isunknown(feed_ready) || $isunknown(egress_valid)) begin
        if (unknown < 5)
          $display("X at %0t ps: feed_ready %b egress_valid %b", $time, feed_ready, egress_valid);
        unknown++;
      end
      updates += $countones(egress_valid & egress_ready);
    end
  end

  always @(negedge apb_clk) begin
    if (apb_watch) begin
      apb_samples++;
      if ($isunknown(apb_pready) || $isunknown(apb_pslverr)) begin
        if (unknown < 5)
          $display("X at %0t ps: apb_pready %b apb_pslverr %b", $time, apb_pready, apb_pslverr);
        unknown++;
      end
    end
  end

  function automatic logic [255:0] beat(input logic [7:0] kind, input logic [15:0] locate, input logic [63:0] payload);
    logic [255:0] data;
    data = '0;
    data[7:0] = kind;
    data[31:16] = locate;
    data[127:64] = payload;
    return data;
  endfunction

  task automatic send_beat(input logic [255:0] data);
    @(posedge clk);
    feed_valid <= 1'b1;
    feed_data <= data;
    do @(posedge clk); while (feed_ready !== 1'b1);
    feed_valid <= 1'b0;
  endtask

  logic        ready;
  logic        error;
  logic [31:0] data;

  initial begin
    // Both resets low from the start
    repeat (4) @(posedge clk);
    core_watch = 1'b1;
    repeat (4) @(posedge apb_clk);
    apb_watch = 1'b1;
    repeat (2) @(posedge apb_clk);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;

    // Core-side access during initialization, then wait for ready
    apb_read(12'h014, data, error);
    wait_core_ready(400, ready);
    if (!ready) begin
      $display("RESULT FAIL reset_x: the core never reported ready");
      $finish;
    end
    $display("core ready at %0t ps", $time);

    // A little traffic: one directory entry, one subscription, a hit and a miss
    apb_write(12'h100, {3'b000, 1'b0, 1'b1, 16'h1234, 11'd37}, error);
    apb_write(12'h300, {6'd0, 2'd0, 5'd0, 3'd0, 5'd3, 11'd37}, error);
    apb_write(12'h010, 32'd1, error);
    send_beat(beat(TYPE_UPDATE, 16'h1234, 64'h0123_4567_89ab_cdef));
    send_beat(beat(TYPE_UPDATE, 16'h4321, 64'h1));
    send_beat(beat(TYPE_IMAGE, 16'h1234, 64'h2));
    repeat (200) @(posedge clk);

    // A core reset alone, in the middle of service
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    wait_core_ready(400, ready);
    repeat (50) @(posedge clk);

    $display("samples: %0d core, %0d APB; egress updates %0d", core_samples, apb_samples, updates);
    if (unknown == 0 && ready)
      $display("RESULT PASS reset_x: 0 unknown control outputs in %0d samples", core_samples + apb_samples);
    else
      $display("RESULT FAIL reset_x: %0d unknown control output samples%s", unknown,
               ready ? "" : ", and the core did not come back after its reset");
    $finish;
  end

  // Time-out
  initial begin
    #50_000_000;
    $display("RESULT FAIL reset_x: time-out");
    $finish;
  end

endmodule
