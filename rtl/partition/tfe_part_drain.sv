// Drain scheduler and pop pipeline
//
// Each cycle we pick one client, round robin, whose head register is loaded, whose head bank no tick holds at the
// pop's Q1 edge (the ticks now at P0 and P1 hold theirs there, as P2 and P3), and that is ready or being flushed.
// The pick needs an output buffer credit unless it is a flush. The pop is registered at Q0, reads LVS and clears
// its pending bit at Q1, and its update enters the output buffer at Q2 with the client's sequence number.
//
// Bound after client_ready falls: if client_ready[c] is first low at the port in cycle k, the input register shows
// it from the end of cycle k, so the pick at the end of cycle k is the last one for c. Every update of c that can
// still leave after cycle k is then in the output register or holds one of the output buffer credits, so at most
// EGRESS_DEPTH + 1 updates (5 with a four-entry buffer) for client c leave after cycle k.
module tfe_part_drain
  import tfe_pkg::*;
#(
  parameter int EGRESS_DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  clear,
  input  logic                  ready,

  // Pick inputs
  input  logic [CLIENTS-1:0]    client_ready,
  input  logic [CLIENTS-1:0]    flushing,
  input  logic [CLIENTS-1:0]    head_valid,
  input  logic [CLIENTS*11-1:0] head_index,
  input  logic                  hold0_valid,
  input  logic [1:0]            hold0_bank,
  input  logic                  hold1_valid,
  input  logic [1:0]            hold1_bank,
  input  logic                  credit_return,
  output logic [CLIENTS-1:0]    pop,

  // Q0, access at Q1
  output logic                  pick_valid,
  output logic                  pick_flush,
  output logic [CLIENT_W-1:0]   pick_client,
  output logic [INDEX_W-1:0]    pick_index,

  // Q1, update at Q2
  output logic [2:0]            fetch_select,
  input  logic [PAYLOAD_W-1:0]  payload,
  output logic                  flush_in_flight,
  output logic                  update_valid,
  output logic [UPDATE_W-1:0]   update_data
);

  // Up to seven buffer entries
  localparam int CREDIT_W = 3;

  logic [CLIENTS-1:0]  request;
  logic [CLIENTS-1:0]  flush_request;
  logic [CLIENTS-1:0]  rotation_grant;
  logic [CLIENTS-1:0]  grant;
  logic                granted;
  logic                advance;
  logic                credit_ok;
  logic                grant_flush;
  logic [CREDIT_W-1:0] credits;
  logic [CLIENT_W-1:0] grant_client;
  logic [INDEX_W-1:0]  grant_index;

  logic [INDEX_W-1:0]  fetch_index;
  logic                fetch_valid;
  logic                fetch_flush;
  logic [CLIENT_W-1:0] fetch_client;
  logic [15:0]         sequence_number [CLIENTS];
  logic [15:0]         pick_sequence;
  logic [15:0]         fetch_sequence;
  logic [15:0]         fetch_next;
  logic                fetch_counts;

  // Eligibility
  assign credit_ok = (credits != '0) || credit_return;

  for (genvar c = 0; c < CLIENTS; c++) begin : g_request
    logic [1:0] bank;
    logic       bank_free;

    assign bank = head_index[11 * c +: 2];
    assign bank_free = !(hold0_valid && (bank == hold0_bank)) && !(hold1_valid && (bank == hold1_bank));
    assign request[c] = head_valid[c] && bank_free && (flushing[c] || client_ready[c]);
    assign flush_request[c] = head_valid[c] && bank_free && flushing[c];
  end

  // The credit check comes after the rotation, off the arbiter's path; without a credit only a flush can pop
  assign advance = ready && credit_ok;

  tfe_part_arbiter #(
    .WIDTH (CLIENTS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .advance (advance),
    .grant   (rotation_grant)
  );

  always_comb begin
    if (!ready) begin
      grant = '0;
    end else if (credit_ok) begin
      grant = rotation_grant;
    end else begin
      grant = flush_request;
    end
  end

  assign granted = |grant;
  assign pop = grant;
  assign grant_flush = |(grant & flushing);

  always_comb begin
    grant_client = '0;
    grant_index = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      grant_client = grant_client | (grant[c] ? CLIENT_W'(c) : '0);
      grant_index = grant_index | (grant[c] ? head_index[11 * c +: 11] : '0);
    end
  end

  // Credits for free output buffer entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(EGRESS_DEPTH);
    end else begin
      credits <= credits + CREDIT_W'(credit_return) - CREDIT_W'(granted && !grant_flush);
    end
  end

  // Q0 and Q1 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      pick_valid <= granted;
      fetch_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_flush <= grant_flush;
    pick_client <= grant_client;
    pick_index <= grant_index;
    fetch_flush <= pick_flush;
    fetch_client <= pick_client;
    fetch_index <= pick_index;
  end

  assign fetch_select = fetch_index[2:0];
  assign flush_in_flight = (pick_valid && pick_flush) || (fetch_valid && fetch_flush);

  // Sequence numbers, read at Q0 and counted at Q2; a pop of the same client one stage ahead is bypassed
  assign fetch_counts = fetch_valid && !fetch_flush;
  assign fetch_next = fetch_sequence + 16'd1;

  always_comb begin
    pick_sequence = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      pick_sequence = pick_sequence | ((pick_client == CLIENT_W'(c)) ? sequence_number[c] : '0);
    end
    if (fetch_counts && (fetch_client == pick_client)) begin
      pick_sequence = fetch_next;
    end
  end

  always_ff @(posedge clk) begin
    fetch_sequence <= pick_sequence;
  end

  for (genvar c = 0; c < CLIENTS; c++) begin : g_sequence
    logic        count_enable;
    logic        count_clk;
    logic [15:0] value;

    assign count_enable = clear || (fetch_counts && (fetch_client == CLIENT_W'(c)));

    tfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_enable || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n || clear) begin
        value <= 16'd0;
      end else begin
        value <= fetch_next;
      end
    end

    assign sequence_number[c] = value;
  end

  // Update word toward the output buffer
  assign update_valid = fetch_counts;
  assign update_data = {fetch_sequence, fetch_client, fetch_index, payload};

  assert property (@(posedge clk) disable iff (!rst_n) credits <= CREDIT_W'(EGRESS_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) !(granted && !grant_flush && !credit_ok));

endmodule
