#!/bin/bash
# Proof behind mutant 3 of the notes "Mutants the testbench cannot see": tfe_part_config with the reset of its
# query-result flop lost gives the same result as the design at every query that completes without error, under
# any inputs and resets, with at most one request outstanding as the top keeps it. The mutant copy is made here
# from the RTL. MUTANT=inverted builds a copy whose query loads the inverted bit, on which the proof must fail.
set -u -o pipefail
cd "$(dirname "$0")/.."
root=$(pwd)
mutant=${MUTANT:-reset}
work=${WORK:-build/checks/mutant_query_result}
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

# Mutant copy. "reset": the flop takes the query's bit in QUERY_CAPTURE whatever rst_n is, as the sign-off's
# mutant does. "inverted": it takes the inverted bit.
load="if (state == QUERY_CAPTURE) subscribed <= sub_data[{index[2:0], client[3:0]}];"
if [ "$mutant" = "inverted" ]; then
  load="if (state == QUERY_CAPTURE) subscribed <= !sub_data[{index[2:0], client[3:0]}];"
fi
sed -e 's/^module tfe_part_config$/module tfe_part_config_mutant/' \
    -e '/^      subscribed <= 1.b0;$/d' \
    -e '/^          subscribed <= sub_data\[{index\[2:0\], client\[3:0\]}\];$/d' \
    -e "s/^  \/\/ Request fields$/  always_ff @(posedge clk) begin\n    $load\n  end\n\n  \/\/ Request fields/" \
    rtl/partition/tfe_part_config.sv > "$work/tfe_part_config_mutant.sv"
if [ "$(grep -c 'subscribed <=' "$work/tfe_part_config_mutant.sv")" != "1" ]; then
  echo "FAIL  query result: the mutant copy of tfe_part_config was not made as intended ($work)"
  exit 1
fi

cat > "$work/harness.sv" <<'EOF'
module harness (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready,
  input  logic         request_valid,
  input  logic [1:0]   request_op,
  input  logic [4:0]   request_client,
  input  logic [10:0]  request_index,
  input  logic         tick_read,
  input  logic [127:0] sub_data,
  input  logic         pend_bit,
  input  logic [15:0]  list_empty,
  input  logic         flush_in_flight
);
  logic       done_design;
  logic       error_design;
  logic       subscribed_design;
  logic       done_mutant;
  logic       error_mutant;
  logic       subscribed_mutant;
  logic       outstanding = 1'b0;
  logic [1:0] last_op = 2'd0;
  logic [1:0] reset_edges = 2'd0;
  logic       reset_seen;

  tfe_part_config u_design (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .ready (ready), .request_valid (request_valid),
    .request_op (request_op), .request_client (request_client), .request_index (request_index),
    .tick_read (tick_read), .sub_read (),
    .sub_write (), .pend_read (), .client (), .index (), .sub_word (), .sub_data (sub_data), .pend_bit (pend_bit),
    .list_empty (list_empty), .flush_in_flight (flush_in_flight), .flushing (), .done (done_design),
    .error (error_design), .subscribed (subscribed_design), .pending (), .flush_busy ()
  );

  tfe_part_config_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .ready (ready), .request_valid (request_valid),
    .request_op (request_op), .request_client (request_client), .request_index (request_index),
    .tick_read (tick_read), .sub_read (),
    .sub_write (), .pend_read (), .client (), .index (), .sub_word (), .sub_data (sub_data), .pend_bit (pend_bit),
    .list_empty (list_empty), .flush_in_flight (flush_in_flight), .flushing (), .done (done_mutant),
    .error (error_mutant), .subscribed (subscribed_mutant), .pending (), .flush_busy ()
  );

  always @($global_clock) begin
    assume (clk != $past(clk));
    // inputs move only with the falling clock, as flops of the same clock drive them
    if (!$fell(clk))
      assume ($stable({rst_n, ready, request_valid, request_op, request_client, request_index, tick_read, sub_data,
                       pend_bit, list_empty, flush_in_flight}));
    if ($rose(clk)) begin
      if (!rst_n) begin
        if (reset_edges != 2'd2)
          reset_edges <= reset_edges + 2'd1;
        outstanding <= 1'b0;
      end else if (request_valid) begin
        outstanding <= 1'b1;
        last_op <= request_op;
      end else if (done_design) begin
        outstanding <= 1'b0;
      end
    end
  end

  // a reset acts once it has been low at two rising edges, as the partition registers its reset
  assign reset_seen = reset_edges == 2'd2;

  // the top's rule: one request per partition until its done
  initial assume (!rst_n);
  always @* assume (!(request_valid && (outstanding || done_design)));

  // SUB_RESULT takes the result of a query completed without error
  always @* if (reset_seen && rst_n && done_design && !error_design && last_op == 2'd2)
    assert (subscribed_design == subscribed_mutant);
  always @* if (reset_seen) assert (done_design == done_mutant && error_design == error_mutant);
endmodule
EOF

cat > "$work/query_result.sby" <<EOF
[options]
mode prove
multiclock on
depth 12

[engines]
abc pdr

[script]
read_slang --ignore-assertions icg.v tfe_pkg.sv tfe_clock_gate.sv tfe_part_config.sv tfe_part_config_mutant.sv
read_verilog -formal -sv harness.sv
prep -top harness

[files]
icg.v $work/icg.v
harness.sv $work/harness.sv
tfe_part_config_mutant.sv $work/tfe_part_config_mutant.sv
tfe_pkg.sv $root/rtl/tfe_pkg.sv
tfe_clock_gate.sv $root/rtl/lib/tfe_clock_gate.sv
tfe_part_config.sv $root/rtl/partition/tfe_part_config.sv
EOF

log=$work/sby.log
if sby -f -d "$work/run" "$work/query_result.sby" > "$log" 2>&1 && grep -q "DONE (PASS" "$log"; then
  echo "PASS  query result: the $mutant mutant completes every query with the design's result ($log)"
else
  echo "FAIL  query result: the $mutant mutant can complete a query with another result, or the proof did not" \
       "complete ($log)"
  exit 1
fi
