#!/bin/bash
# Proof that the top broadcasts a tick only with type 8'h55 or 8'h49, behind mutant 2 of the notes "Mutants the
# testbench cannot see". The feed register, the lookup select and one pair tap station are wired as in tfe_engine,
# with the directory ways, syndromes and stash as free inputs, so the proof covers every directory content. scan_en
# is held at 0 as in the func and bist modes. SCAN_EN=free lets it rise, which opens every clock gate, and the proof
# must then fail.
set -u -o pipefail
cd "$(dirname "$0")/.."
root=$(pwd)
scan=${SCAN_EN:-0}
work=${WORK:-build/checks/mutant_tick_type}
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")

# Proof-only stand-in for the ASAP7 clock gate cell: a latch open while CLK is low, then an AND
cat > "$work/icg.v" <<'EOF'
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @*
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

scan_rule="assume (!scan_en);"
if [ "$scan" != "0" ]; then
  scan_rule=";"
fi

cat > "$work/harness.sv" <<EOF
module harness (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         allow,
  input  logic         feed_valid,
  input  logic [255:0] feed_data,
  input  logic [31:0]  way0_word,
  input  logic [31:0]  way1_word,
  input  logic [6:0]   way0_syndrome,
  input  logic [6:0]   way1_syndrome,
  input  logic         stash_hit,
  input  logic [10:0]  stash_index
);
  logic        feed_ready;
  logic        beat_valid;
  logic [7:0]  beat_type;
  logic [15:0] beat_locate;
  logic [63:0] beat_payload;
  logic        tick_valid;
  logic [10:0] tick_index;
  logic [7:0]  tick_type;
  logic [63:0] tick_payload;
  logic        station_valid;
  logic [10:0] station_index;
  logic [7:0]  station_type;
  logic [63:0] station_payload;
  logic [1:0]  reset_edges = 2'd0;
  logic        reset_seen;

  tfe_feed_register u_feed (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .allow (allow), .feed_valid (feed_valid),
    .feed_ready (feed_ready), .feed_data (feed_data), .beat_valid (beat_valid), .beat_type (beat_type),
    .beat_locate (beat_locate), .beat_payload (beat_payload)
  );

  tfe_lookup_select u_select (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .beat_valid (beat_valid), .beat_type (beat_type),
    .beat_locate (beat_locate), .beat_payload (beat_payload), .lookup_valid (), .way0_word (way0_word),
    .way1_word (way1_word), .way0_syndrome (way0_syndrome), .way1_syndrome (way1_syndrome),
    .stash_hit (stash_hit), .stash_index (stash_index), .way_data (), .way_single (), .way_double (),
    .tick_valid (tick_valid), .tick_index (tick_index), .tick_type (tick_type), .tick_payload (tick_payload),
    .type_drop (), .miss (), .ecc_drop (), .corrected (), .busy ()
  );

  tfe_pair_station u_station (
    .clk (clk), .rst_n (rst_n), .tick_valid_in (tick_valid), .tick_index_in (tick_index),
    .tick_type_in (tick_type), .tick_payload_in (tick_payload), .tick_valid (station_valid),
    .tick_index (station_index), .tick_type (station_type), .tick_payload (station_payload)
  );

  // clock and reset
  always @(\$global_clock) begin
    assume (clk != \$past(clk));
    // inputs move only with the falling clock, as flops of the same clock drive them
    if (!\$fell(clk))
      assume (\$stable({rst_n, scan_en, allow, feed_valid, feed_data, way0_word, way1_word, way0_syndrome,
                        way1_syndrome, stash_hit, stash_index}));
    if (\$rose(clk) && !rst_n && reset_edges != 2'd2)
      reset_edges <= reset_edges + 2'd1;
  end

  // a reset acts once it has been low at two rising edges, as the engine's reset pins are held for four
  assign reset_seen = reset_edges == 2'd2;

  initial assume (!rst_n);
  always @* $scan_rule

  // the partition's tick port
  always @* if (reset_seen) assert (!station_valid || station_type == 8'h55 || station_type == 8'h49);
endmodule
EOF

cat > "$work/tick_type.sby" <<EOF
[options]
mode prove
multiclock on
depth 12

[engines]
abc pdr

[script]
read_slang --ignore-assertions icg.v rtl/tfe_pkg.sv rtl/lib/tfe_clock_gate.sv rtl/top/tfe_ecc_pkg.sv \\
  rtl/top/tfe_hsiao_decode.sv rtl/top/tfe_feed_register.sv rtl/top/tfe_lookup_select.sv \\
  rtl/top/tfe_pair_station.sv
read_verilog -formal -sv harness.sv
prep -top harness

[files]
icg.v $work/icg.v
harness.sv $work/harness.sv
rtl/tfe_pkg.sv $root/rtl/tfe_pkg.sv
rtl/lib/tfe_clock_gate.sv $root/rtl/lib/tfe_clock_gate.sv
rtl/top/tfe_ecc_pkg.sv $root/rtl/top/tfe_ecc_pkg.sv
rtl/top/tfe_hsiao_decode.sv $root/rtl/top/tfe_hsiao_decode.sv
rtl/top/tfe_feed_register.sv $root/rtl/top/tfe_feed_register.sv
rtl/top/tfe_lookup_select.sv $root/rtl/top/tfe_lookup_select.sv
rtl/top/tfe_pair_station.sv $root/rtl/top/tfe_pair_station.sv
EOF

log=$work/sby.log
if sby -f -d "$work/run" "$work/tick_type.sby" > "$log" 2>&1 && grep -q "DONE (PASS" "$log"; then
  echo "PASS  tick type: the pair station never offers a tick of another type (scan_en $scan, $log)"
else
  echo "FAIL  tick type: a tick of another type can reach the partitions, or the proof did not complete ($log)"
  exit 1
fi
