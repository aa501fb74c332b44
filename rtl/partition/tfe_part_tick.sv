// Tick pipeline from the lookup station (P1) to the appends (P4)
//
// P0 is the partition's input register. At P1 we keep a tick of a known type while the partition is in service,
// and SUB, PEND and LVS are read at P2. Between P2 and P3 the new pending set is formed from the subscribed and
// pending lanes and the list-full flags, and at P3 it is written to PEND while the LVS word takes the payload.
// The set is registered at P3 and every client in it appends at P4, where we also count the clients that a full
// list refused.
module tfe_part_tick
  import tfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 ready,

  // P0
  input  logic                 tick_valid,
  input  logic [INDEX_W-1:0]   tick_index,
  input  logic [TYPE_W-1:0]    tick_type,
  input  logic [PAYLOAD_W-1:0] tick_payload,

  // P1, read at P2
  output logic                 read_valid,
  output logic [INDEX_W-1:0]   read_index,

  // P2, write at P3
  output logic                 write_valid,
  output logic [INDEX_W-1:0]   write_index,
  output logic [PAYLOAD_W-1:0] write_payload,
  input  logic [CLIENTS-1:0]   subscribed,
  input  logic [CLIENTS-1:0]   pending,
  input  logic [CLIENTS-1:0]   full,

  // P3, append at P4
  output logic                 append_valid,
  output logic [INDEX_W-1:0]   append_index,
  output logic [CLIENTS-1:0]   append_clients,

  // P4, counted at P5
  output logic [CLIENT_W:0]    refused_count
);

  logic                 accept;
  logic                 payload_clk;
  logic [CLIENTS-1:0]   newly;
  logic [CLIENTS-1:0]   refused;
  logic [CLIENTS-1:0]   refused_q;
  logic [CLIENT_W:0]    refused_sum;

  assign accept = tick_valid && ready && ((tick_type == TYPE_UPDATE) || (tick_type == TYPE_IMAGE));

  // P1 and P2 stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= accept;
      write_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_index <= tick_index;
    write_index <= read_index;
  end

  // The payload is taken at P1 and used at P3; the next tick reloads it no sooner than that edge
  tfe_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    write_payload <= tick_payload;
  end

  // New pending set
  assign newly = write_valid ? (subscribed & ~pending & ~full) : '0;
  assign refused = write_valid ? (subscribed & ~pending & full) : '0;

  // P3 stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append_valid <= 1'b0;
      append_clients <= '0;
      refused_q <= '0;
    end else begin
      append_valid <= write_valid;
      append_clients <= newly;
      refused_q <= refused;
    end
  end

  always_ff @(posedge clk) begin
    append_index <= write_index;
  end

  // Refused appends of one tick
  always_comb begin
    refused_sum = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      refused_sum = refused_sum + {{CLIENT_W{1'b0}}, refused_q[c]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_count <= '0;
    end else begin
      refused_count <= refused_sum;
    end
  end

  // Ticks come at least two cycles apart
  assert property (@(posedge clk) disable iff (!rst_n) !(read_valid && write_valid));

endmodule
