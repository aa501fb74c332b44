// Order list of one client: 256 entries, circular, in four-entry words of an ORD macro
//
// Appends fill two tail words in flops, and a word that fills waits for one ORD write while the other takes the
// next appends. The head register holds the entry that the drain pops next and is refilled from the tail words while
// that entry is still among the newest held there, else from two head words prefetched from ORD. Every older entry
// is already in ORD, because a full word waits at most a few edges for the port and the next needs four appends.
module tfe_part_list (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  // Appends and pops
  input  logic        append,
  input  logic [10:0] append_index,
  input  logic        pop,
  output logic        head_valid,
  output logic [10:0] head_index,
  output logic        full,
  output logic        empty,

  // ORD port
  output logic        write_request,
  output logic [5:0]  write_slot,
  output logic [43:0] write_word,
  input  logic        write_grant,
  output logic        read_request,
  output logic [5:0]  read_slot,
  input  logic        read_grant,
  input  logic        response_valid,
  input  logic        response_parity,
  input  logic [43:0] response_word
);

  // Pointers and count
  logic [7:0]  next_pointer;
  logic [7:0]  tail_pointer;
  logic [8:0]  queued;
  logic        write_pending;

  // Tail and head words
  logic [10:0] tail_entry [8];
  logic [43:0] head_word [2];
  logic [1:0]  word_valid;
  logic [1:0]  word_pending;

  logic [1:0]  tail_offset;
  logic        next_parity;
  logic [1:0]  next_offset;
  logic        in_tail;
  logic [10:0] tail_choice;
  logic [10:0] head_choice;
  logic [10:0] next_entry;
  logic [8:0]  queued_idle;
  logic [8:0]  queued_popped;
  logic [7:0]  pointer_idle;
  logic [7:0]  pointer_popped;
  logic        source_ready;
  logic        load;
  logic        load_idle;
  logic        leave_word;
  logic [4:0]  following_limit;
  logic        need_current;
  logic        need_following;
  logic [8:0]  queued_up;
  logic [8:0]  queued_down;
  logic        full_idle;
  logic        full_popped;

  // Where the next entry comes from
  assign tail_offset = tail_pointer[1:0];
  assign next_parity = next_pointer[2];
  assign next_offset = next_pointer[1:0];
  assign in_tail = (queued[8:3] == 6'd0) && (queued[2:0] <= {1'b1, tail_offset});
  assign tail_choice = tail_entry[next_pointer[2:0]];
  assign head_choice = head_word[next_parity][11 * next_offset +: 11];
  assign source_ready = (queued != 9'd0) && (in_tail || word_valid[next_parity]);

  // The pop arrives late in the cycle, so every update selects on it last
  assign load_idle = !head_valid && source_ready;
  assign load = pop ? source_ready : load_idle;
  assign leave_word = load && (next_offset == 2'd3);

  // Head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (clear) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= pop ? source_ready : (head_valid || source_ready);
    end
  end

  assign next_entry = in_tail ? tail_choice : head_choice;

  always_ff @(posedge clk) begin
    if (load) begin
      head_index <= next_entry;
    end
  end

  // Pointers; both count results are formed ahead of the late pop
  assign queued_up = queued + {8'd0, append};
  assign queued_down = queued_up - 9'd1;
  assign queued_idle = load_idle ? queued_down : queued_up;
  assign queued_popped = source_ready ? queued_down : queued_up;
  assign pointer_idle = load_idle ? next_pointer + 8'd1 : next_pointer;
  assign pointer_popped = source_ready ? next_pointer + 8'd1 : next_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_pointer <= 8'd0;
      tail_pointer <= 8'd0;
      queued <= 9'd0;
      write_pending <= 1'b0;
    end else if (clear) begin
      next_pointer <= 8'd0;
      tail_pointer <= 8'd0;
      queued <= 9'd0;
      write_pending <= 1'b0;
    end else begin
      queued <= pop ? queued_popped : queued_idle;
      next_pointer <= pop ? pointer_popped : pointer_idle;
      if (append) begin
        tail_pointer <= tail_pointer + 8'd1;
      end
      write_pending <= (write_pending && !write_grant) || (append && (tail_offset == 2'd3));
    end
  end

  // Full flag as a flop, loaded with the next count so that the tick can use it at P3 without a compare
  assign full_idle = (queued_idle == 9'd256) || ((queued_idle == 9'd255) && (head_valid || source_ready));
  assign full_popped = (queued_popped == 9'd256) || ((queued_popped == 9'd255) && source_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
    end else if (clear) begin
      full <= 1'b0;
    end else begin
      full <= pop ? full_popped : full_idle;
    end
  end

  assign empty = !head_valid && (queued == 9'd0);

  // Tail entries, one clock gate each
  for (genvar k = 0; k < 8; k++) begin : g_tail
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = append && (tail_pointer[2:0] == k[2:0]);

    tfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [10:0] value;

    always_ff @(posedge entry_clk) begin
      value <= append_index;
    end

    assign tail_entry[k] = value;
  end

  // The completed word is the one before the tail word
  assign write_request = write_pending;
  assign write_slot = tail_pointer[7:2] - 6'd1;
  assign write_word = {tail_entry[{~tail_pointer[2], 2'd3}], tail_entry[{~tail_pointer[2], 2'd2}],
                       tail_entry[{~tail_pointer[2], 2'd1}], tail_entry[{~tail_pointer[2], 2'd0}]};

  // Prefetch of the word holding the next entry and of the word after it
  assign following_limit = 5'd8 + {3'd0, tail_offset} - {3'd0, next_offset};
  assign need_current = !in_tail && !word_valid[next_parity] && !word_pending[next_parity];
  assign need_following = (queued > {4'd0, following_limit}) && !word_valid[~next_parity]
                          && !word_pending[~next_parity];
  assign read_request = need_current || need_following;
  assign read_slot = need_current ? next_pointer[7:2] : next_pointer[7:2] + 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 2'b00;
      word_pending <= 2'b00;
    end else if (clear) begin
      word_valid <= 2'b00;
      word_pending <= 2'b00;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (response_valid && (response_parity == p[0])) begin
          word_valid[p] <= 1'b1;
          word_pending[p] <= 1'b0;
        end else if (leave_word && (next_parity == p[0])) begin
          word_valid[p] <= 1'b0;
        end else if (read_grant && (read_slot[0] == p[0])) begin
          word_pending[p] <= 1'b1;
        end
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_head
    logic word_enable;
    logic word_clk;

    assign word_enable = response_valid && (response_parity == p[0]);

    tfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    logic [43:0] value;

    always_ff @(posedge word_clk) begin
      value <= response_word;
    end

    assign head_word[p] = value;
  end

  // List invariants
  assert property (@(posedge clk) disable iff (!rst_n || clear) !(append && full));
  assert property (@(posedge clk) disable iff (!rst_n || clear) !(pop && !head_valid));
  assert property (@(posedge clk) disable iff (!rst_n || clear)
    !(append && (tail_offset == 2'd3) && write_pending && !write_grant));
  assert property (@(posedge clk) disable iff (!rst_n || clear)
    !(leave_word && word_pending[next_parity]));
  assert property (@(posedge clk) disable iff (!rst_n || clear)
    !(response_valid && (!word_pending[response_parity] || word_valid[response_parity])));
  assert property (@(posedge clk) disable iff (!rst_n || clear)
    ({1'b0, queued} + {9'd0, head_valid}) <= 10'd256);
  assert property (@(posedge clk) disable iff (!rst_n || clear)
    full == ((queued == 9'd256) || ((queued == 9'd255) && head_valid)));

endmodule
