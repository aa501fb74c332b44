// Subscription requests: subscribe, unsubscribe, query and flush, one at a time
//
// Subscribe and unsubscribe read the SUB word at an edge that no tick reads, keep it in a register, and write it
// back with the one bit changed at the next such edge. A query reads the SUB and PEND words at one edge without a
// tick's P2 read. At a tick's P3 edge on the same bank the register file returns the PEND word as it was before
// that edge's write, so the query sees the bank wholly before that tick. A flush marks the client for the drain,
// which pops its list without output, and completes once the list is empty and its last pop has cleared its pending
// bit.
module tfe_part_config
  import tfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 ready,

  // Request
  input  logic                 request_valid,
  input  logic [1:0]           request_op,
  input  logic [CLIENT_W-1:0]  request_client,
  input  logic [INDEX_W-1:0]   request_index,

  // A tick reads SUB and PEND at the next edge (its P2)
  input  logic                 tick_read,

  // SUB and PEND access
  output logic                 sub_read,
  output logic                 sub_write,
  output logic                 pend_read,
  output logic [CLIENT_W-1:0]  client,
  output logic [INDEX_W-1:0]   index,
  output logic [127:0]         sub_word,
  input  logic [127:0]         sub_data,
  input  logic                 pend_bit,

  // Flush
  input  logic [CLIENTS-1:0]   list_empty,
  input  logic                 flush_in_flight,
  output logic [CLIENTS-1:0]   flushing,

  // Completion
  output logic                 done,
  output logic                 error,
  output logic                 subscribed,
  output logic                 pending,
  output logic                 flush_busy
);

  localparam logic [1:0] OP_SUBSCRIBE = 2'd0;
  localparam logic [1:0] OP_UNSUBSCRIBE = 2'd1;
  localparam logic [1:0] OP_QUERY = 2'd2;
  localparam logic [1:0] OP_FLUSH = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    SUB_READ,
    SUB_CAPTURE,
    SUB_WRITE,
    QUERY_READ,
    QUERY_CAPTURE,
    FLUSH
  } state_t;

  state_t       state;
  logic [1:0]   op;
  logic         word_clk;
  logic [127:0] word;
  logic [127:0] bit_select;
  logic         sub_free;
  logic         refuse;
  logic [CLIENTS-1:0] request_select;

  assign sub_free = ready && !tick_read;
  assign refuse = !ready || (request_client >= CLIENT_W'(CLIENTS));

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      request_select[c] = (request_client == CLIENT_W'(c));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      flushing <= '0;
      done <= 1'b0;
      error <= 1'b0;
      subscribed <= 1'b0;
      pending <= 1'b0;
    end else begin
      done <= 1'b0;
      error <= 1'b0;
      case (state)
        IDLE: begin
          if (request_valid) begin
            if (refuse) begin
              done <= 1'b1;
              error <= 1'b1;
            end else begin
              case (request_op)
                OP_SUBSCRIBE: state <= SUB_READ;
                OP_UNSUBSCRIBE: state <= SUB_READ;
                OP_QUERY: state <= QUERY_READ;
                default: state <= FLUSH;
              endcase
              if (request_op == OP_FLUSH) begin
                flushing <= request_select;
              end
            end
          end
        end
        SUB_READ: begin
          if (sub_free) begin
            state <= SUB_CAPTURE;
          end
        end
        SUB_CAPTURE: begin
          state <= SUB_WRITE;
        end
        SUB_WRITE: begin
          if (sub_free) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        QUERY_READ: begin
          if (sub_free) begin
            state <= QUERY_CAPTURE;
          end
        end
        QUERY_CAPTURE: begin
          state <= IDLE;
          done <= 1'b1;
          subscribed <= sub_data[{index[2:0], client[3:0]}];
          pending <= pend_bit;
        end
        FLUSH: begin
          if (!(|(~list_empty & flushing)) && !flush_in_flight) begin
            state <= IDLE;
            done <= 1'b1;
            flushing <= '0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request fields
  always_ff @(posedge clk) begin
    if ((state == IDLE) && request_valid) begin
      op <= request_op;
      client <= request_client;
      index <= request_index;
    end
  end

  // SUB word between read and write
  tfe_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (state == SUB_CAPTURE),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= sub_data;
  end

  always_comb begin
    bit_select = '0;
    bit_select[{index[2:0], client[3:0]}] = 1'b1;
  end

  assign sub_word = (op == OP_SUBSCRIBE) ? (word | bit_select) : (word & ~bit_select);
  assign sub_read = ((state == SUB_READ) || (state == QUERY_READ)) && sub_free;
  assign sub_write = (state == SUB_WRITE) && sub_free;
  assign pend_read = (state == QUERY_READ) && sub_free;
  assign flush_busy = (state == FLUSH);

endmodule
