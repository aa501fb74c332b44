// March C- sequencer shared by every macro of the partition
//
// We step one address generator through March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0), one
// operation per cycle, and broadcast each operation to every macro's port, which compares its own read data.
// A last element runs on the PEND register files only: it writes ones under the even-bit mask and zeros under
// the odd-bit mask over a zero word, reading back the even-bit pattern after each write.
module tfe_part_march (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       active,
  input  logic       start,

  output logic       march_access,
  output logic       march_write,
  output logic [7:0] march_address,
  output logic       march_data,
  output logic       march_mask_test,
  output logic       march_mask_odd,
  output logic       march_clear,
  output logic       done
);

  localparam logic [2:0] LAST_ELEMENT = 3'd6;

  logic       running;
  logic [2:0] element;
  logic [7:0] address;
  logic [1:0] step;
  logic [2:0] drain_count;
  logic       draining;

  logic [1:0] last_step;
  logic       op_write;
  logic       op_data;
  logic       descending;
  logic [7:0] last_address;
  logic       element_end;
  logic [2:0] next_element;
  logic       next_descending;

  // Element table
  always_comb begin
    case (element)
      3'd0: last_step = 2'd0;
      3'd5: last_step = 2'd0;
      3'd6: last_step = 2'd3;
      default: last_step = 2'd1;
    endcase
  end

  always_comb begin
    case (element)
      3'd0: op_write = 1'b1;
      3'd5: op_write = 1'b0;
      3'd6: op_write = ~step[0];
      default: op_write = step[0];
    endcase
  end

  always_comb begin
    case (element)
      3'd1: op_data = step[0];
      3'd2: op_data = ~step[0];
      3'd3: op_data = step[0];
      3'd4: op_data = ~step[0];
      3'd6: op_data = (step == 2'd0);
      default: op_data = 1'b0;
    endcase
  end

  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_element = element + 3'd1;
  assign next_descending = (next_element == 3'd3) || (next_element == 3'd4);

  always_comb begin
    if (element == LAST_ELEMENT) begin
      last_address = 8'd127;
    end else if (descending) begin
      last_address = 8'd0;
    end else begin
      last_address = 8'd255;
    end
  end

  assign element_end = (step == last_step) && (address == last_address);

  // Address generator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      step <= 2'd0;
    end else if (!active) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      address <= 8'd0;
      step <= 2'd0;
    end else if (running) begin
      if (step != last_step) begin
        step <= step + 2'd1;
      end else if (!element_end) begin
        step <= 2'd0;
        address <= descending ? address - 8'd1 : address + 8'd1;
      end else if (element == LAST_ELEMENT) begin
        running <= 1'b0;
      end else begin
        step <= 2'd0;
        element <= next_element;
        address <= next_descending ? 8'd255 : 8'd0;
      end
    end
  end

  // Broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      march_access <= 1'b0;
      march_write <= 1'b0;
      march_address <= 8'd0;
      march_data <= 1'b0;
      march_mask_test <= 1'b0;
      march_mask_odd <= 1'b0;
      march_clear <= 1'b0;
    end else begin
      march_access <= running & active;
      march_write <= op_write;
      march_address <= address;
      march_data <= op_data;
      march_mask_test <= (element == LAST_ELEMENT);
      march_mask_odd <= (step == 2'd2);
      march_clear <= start & active;
    end
  end

  // Done once the last compare has landed in the fail flops
  assign draining = (drain_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= 3'd0;
      done <= 1'b0;
    end else if (!active || start) begin
      drain_count <= 3'd0;
      done <= 1'b0;
    end else if (running && element_end && (element == LAST_ELEMENT)) begin
      drain_count <= 3'd4;
    end else if (draining) begin
      drain_count <= drain_count - 3'd1;
      done <= (drain_count == 3'd1);
    end
  end

endmodule
