// March C- over both directory ways in parallel, one operation per cycle.
// The elements are up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and
// up(r0) with all-zero and all-one words, 10 x 2048 operations in all.
// Read data is compared two cycles after its read, from the directory's own
// data registers, and a mismatch sets the way's sticky fail bit.
module tfe_directory_march (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_enable,
  input  logic        start,
  input  logic [38:0] way0_word,
  input  logic [38:0] way1_word,
  output logic        enable,
  output logic        write,
  output logic [10:0] address,
  output logic        ones,
  output logic        done,
  output logic [1:0]  fail
);

  logic       running;
  logic [2:0] element;
  logic       phase;
  logic       last_phase;
  logic       down;
  logic       next_down;
  logic       row_end;
  logic       check_a;
  logic       check_b;
  logic       expect_a;
  logic       expect_b;
  logic       end_a;
  logic       end_b;
  logic [1:0] mismatch;

  // Operation decode
  assign last_phase = (element == 3'd0) || (element == 3'd5) || phase;
  assign down = (element == 3'd3) || (element == 3'd4);
  assign next_down = (element == 3'd2) || (element == 3'd3);
  assign row_end = down ? (address == 11'd0) : (address == 11'd2047);
  assign enable = running;
  assign write = (element == 3'd0) || phase;

  always_comb begin
    if (write) begin
      ones = (element == 3'd1) || (element == 3'd3);
    end else begin
      ones = (element == 3'd2) || (element == 3'd4);
    end
  end

  // Address and element sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      phase <= 1'b0;
      address <= 11'd0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      phase <= 1'b0;
      address <= 11'd0;
    end else if (running) begin
      if (!last_phase) begin
        phase <= 1'b1;
      end else if (!row_end) begin
        phase <= 1'b0;
        address <= down ? address - 11'd1 : address + 11'd1;
      end else if (element == 3'd5) begin
        running <= 1'b0;
        phase <= 1'b0;
      end else begin
        element <= element + 3'd1;
        phase <= 1'b0;
        address <= next_down ? 11'd2047 : 11'd0;
      end
    end
  end

  // Compare pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_a <= 1'b0;
      check_b <= 1'b0;
      end_a <= 1'b0;
      end_b <= 1'b0;
    end else begin
      check_a <= running && !write;
      check_b <= check_a;
      end_a <= running && (element == 3'd5) && row_end;
      end_b <= end_a;
    end
  end

  always_ff @(posedge clk) begin
    expect_a <= ones;
    expect_b <= expect_a;
  end

  assign mismatch[0] = way0_word != {39{expect_b}};
  assign mismatch[1] = way1_word != {39{expect_b}};

  // Done and fail bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 2'b00;
    end else begin
      if (start) begin
        fail <= 2'b00;
      end else if (check_b) begin
        fail <= fail | mismatch;
      end

      if (start || !bist_enable) begin
        done <= 1'b0;
      end else if (end_b) begin
        done <= 1'b1;
      end
    end
  end

endmodule
