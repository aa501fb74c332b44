// Subscription requests toward the partitions, one outstanding per partition.
// A request waits while its partition still runs a flush, is issued as a
// one-cycle cfg_valid and completes on the partition's cfg_done. A flush
// completes as soon as the partition shows it busy (or on its cfg_done if it
// ends or is refused first), and stays outstanding until its cfg_done.
module tfe_cfg_sequencer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              request,
  input  logic [1:0]        request_op,
  input  logic [2:0]        request_partition,
  input  logic [4:0]        request_client,
  input  logic [10:0]       request_index,
  output logic              done,
  output logic              error,
  output logic              subscribed,
  output logic              pending,
  output logic [7:0]        outstanding,
  output logic [7:0]        cfg_valid,
  output logic [1:0]        cfg_op,
  output logic [4:0]        cfg_client,
  output logic [10:0]       cfg_index,
  input  logic [7:0]        cfg_done,
  input  logic [7:0]        cfg_error,
  input  logic [7:0]        cfg_subscribed,
  input  logic [7:0]        cfg_pending,
  input  logic [7:0]        cfg_flush_busy
);

  localparam logic [1:0] OP_FLUSH = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    WAIT
  } state_t;

  state_t     state;
  logic [2:0] partition;
  logic [7:0] done_q;
  logic       error_q;
  logic       subscribed_q;
  logic       pending_q;
  logic       flush_busy_q;
  logic       issue;
  logic       finish;
  logic       is_flush;

  // Partition outputs arrive up the spine and are registered first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 8'd0;
      flush_busy_q <= 1'b0;
    end else begin
      done_q <= cfg_done;
      flush_busy_q <= cfg_flush_busy[partition];
    end
  end

  always_ff @(posedge clk) begin
    error_q <= cfg_error[partition];
    subscribed_q <= cfg_subscribed[partition];
    pending_q <= cfg_pending[partition];
  end

  assign is_flush = cfg_op == OP_FLUSH;
  assign issue = (state == HOLD) && !outstanding[partition];
  assign finish = (state == WAIT) && (done_q[partition] || (is_flush && flush_busy_q));

  // Request sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      partition <= 3'd0;
      cfg_op <= 2'd0;
      cfg_client <= 5'd0;
      cfg_index <= 11'd0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= HOLD;
            partition <= request_partition;
            cfg_op <= request_op;
            cfg_client <= request_client;
            cfg_index <= request_index;
          end
        end
        HOLD: begin
          if (issue) begin
            state <= WAIT;
          end
        end
        default: begin
          if (finish) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Issue and outstanding flags
  for (genvar p = 0; p < 8; p++) begin : g_partition
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg_valid[p] <= 1'b0;
        outstanding[p] <= 1'b0;
      end else begin
        cfg_valid[p] <= issue && (partition == p);
        if (issue && (partition == p)) begin
          outstanding[p] <= 1'b1;
        end else if (done_q[p]) begin
          outstanding[p] <= 1'b0;
        end
      end
    end
  end

  // Completion toward the register block
  assign done = finish;
  assign error = done_q[partition] && error_q;
  assign subscribed = subscribed_q;
  assign pending = pending_q;

endmodule
