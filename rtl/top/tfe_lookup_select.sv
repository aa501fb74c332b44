// Lookup pipeline from the feed register to the broadcast register.
// Every beat reads both ways at edge 1; at edge 3 the corrected
// words and the stash result are compared with its locate code, and the first
// hit in the order way 0, way 1, stash becomes the broadcast tick. Type,
// payload and locate are taken from the feed register at edge 2, which holds
// them that long because beats come at most every other cycle.
module tfe_lookup_select (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              beat_valid,
  input  logic [7:0]        beat_type,
  input  logic [15:0]       beat_locate,
  input  logic [63:0]       beat_payload,
  output logic              lookup_valid,
  input  logic [31:0]       way0_word,
  input  logic [31:0]       way1_word,
  input  logic [6:0]        way0_syndrome,
  input  logic [6:0]        way1_syndrome,
  input  logic              stash_hit,
  input  logic [10:0]       stash_index,
  output logic [1:0][31:0]  way_data,
  output logic [1:0]        way_single,
  output logic [1:0]        way_double,
  output logic              tick_valid,
  output logic [10:0]       tick_index,
  output logic [7:0]        tick_type,
  output logic [63:0]       tick_payload,
  output logic              type_drop,
  output logic              miss,
  output logic              ecc_drop,
  output logic [1:0]        corrected,
  output logic              busy
);

  logic        type_known;
  logic        lookup1;
  logic        lookup2;
  logic        known1;
  logic        known2;
  logic [15:0] locate2;
  logic        field_clk;
  logic [1:0]  way_hit;
  logic        any_hit;
  logic        any_double;
  logic [10:0] hit_index;

  assign type_known = (beat_type == tfe_pkg::TYPE_UPDATE) || (beat_type == tfe_pkg::TYPE_IMAGE);
  // Every beat reads both ways, so a corrected word is counted whatever the beat's type.
  assign lookup_valid = beat_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup1 <= 1'b0;
      lookup2 <= 1'b0;
      known1 <= 1'b0;
      known2 <= 1'b0;
      type_drop <= 1'b0;
    end else begin
      lookup1 <= lookup_valid;
      lookup2 <= lookup1;
      known1 <= beat_valid && type_known;
      known2 <= known1;
      type_drop <= beat_valid && !type_known;
    end
  end

  // Fields at edge 2
  tfe_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (lookup1),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    locate2 <= beat_locate;
    tick_type <= beat_type;
    tick_payload <= beat_payload;
  end

  // Correct and compare both ways
  tfe_hsiao_decode u_decode0 (
    .word         (way0_word),
    .syndrome     (way0_syndrome),
    .data         (way_data[0]),
    .single_error (way_single[0]),
    .double_error (way_double[0])
  );

  tfe_hsiao_decode u_decode1 (
    .word         (way1_word),
    .syndrome     (way1_syndrome),
    .data         (way_data[1]),
    .single_error (way_single[1]),
    .double_error (way_double[1])
  );

  for (genvar w = 0; w < 2; w++) begin : g_compare
    assign way_hit[w] = !way_double[w] && way_data[w][27] && (way_data[w][26:11] == locate2);
  end

  assign any_hit = (|way_hit) || stash_hit;
  assign any_double = |way_double;

  always_comb begin
    if (way_hit[0]) begin
      hit_index = way_data[0][10:0];
    end else if (way_hit[1]) begin
      hit_index = way_data[1][10:0];
    end else begin
      hit_index = stash_index;
    end
  end

  // Broadcast register and drop counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_valid <= 1'b0;
      miss <= 1'b0;
      ecc_drop <= 1'b0;
      corrected <= 2'd0;
    end else begin
      tick_valid <= known2 && any_hit;
      miss <= known2 && !any_hit && !any_double;
      ecc_drop <= known2 && !any_hit && any_double;
      corrected <= lookup2 ? {way_single[0] && way_single[1], way_single[0] ^ way_single[1]} : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    tick_index <= hit_index;
  end

  assign busy = beat_valid || lookup1 || lookup2 || tick_valid;

endmodule
