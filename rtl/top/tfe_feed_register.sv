// Feed register and the one-beat-in-two rate rule
module tfe_feed_register (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         allow,
  input  logic         feed_valid,
  output logic         feed_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] feed_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         beat_valid,
  output logic [7:0]   beat_type,
  output logic [15:0]  beat_locate,
  output logic [63:0]  beat_payload
);

  logic accept;
  logic load_clk;

  assign accept = feed_valid && feed_ready;

  // Ready is low in the cycle after an accepted beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_ready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      feed_ready <= allow && !accept;
      beat_valid <= accept;
    end
  end

  // Message fields
  // The fields load whenever ready is high, so they hold for two cycles after
  // a beat. The lookup reads them up to edge 2 and keeps no copy before that.
  tfe_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (feed_ready),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    beat_type <= feed_data[7:0];
    beat_locate <= feed_data[31:16];
    beat_payload <= feed_data[127:64];
  end

  // Rate rule
  assert property (@(posedge clk) disable iff (!rst_n) !(accept && $past(accept)));

endmodule
