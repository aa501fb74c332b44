// Service, BIST and initialization sequencing of the partition
//
// After reset, and again after BIST, we sweep every SUB and PEND row to zero while the lists and sequence numbers
// are held clear, then enter service. A rising bist_enable stops every functional request at once, and only a few
// cycles later, when the last tick write has passed, moves the macro muxes over to the March engine. On the way
// back the muxes return first and the sweep starts a few idle cycles later.
module tfe_part_mode (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_enable,

  output logic       ready,
  output logic       init_done,
  output logic       init_active,
  output logic [7:0] init_row,
  output logic       bist_select,
  output logic       bist_active
);

  typedef enum logic [2:0] {
    INIT,
    SERVICE,
    ENTER,
    TEST,
    LEAVE
  } mode_t;

  mode_t      mode;
  logic [7:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= INIT;
      count <= 8'd0;
      bist_select <= 1'b0;
    end else begin
      case (mode)
        INIT: begin
          count <= count + 8'd1;
          if (count == 8'd255) begin
            mode <= SERVICE;
          end
        end
        SERVICE: begin
          count <= 8'd0;
          if (bist_enable) begin
            mode <= ENTER;
          end
        end
        ENTER: begin
          count <= count + 8'd1;
          if (!bist_enable) begin
            mode <= LEAVE;
            count <= 8'd0;
            bist_select <= 1'b0;
          end else if (count == 8'd2) begin
            bist_select <= 1'b1;
          end else if (count == 8'd4) begin
            mode <= TEST;
          end
        end
        TEST: begin
          count <= 8'd0;
          if (!bist_enable) begin
            mode <= LEAVE;
            bist_select <= 1'b0;
          end
        end
        LEAVE: begin
          count <= count + 8'd1;
          if (count == 8'd5) begin
            mode <= INIT;
            count <= 8'd0;
          end
        end
        default: begin
          mode <= INIT;
          count <= 8'd0;
        end
      endcase
    end
  end

  assign ready = (mode == SERVICE) && !bist_enable;
  assign init_done = (mode == SERVICE) || (mode == ENTER) || (mode == TEST);
  assign init_active = (mode == INIT);
  assign init_row = count;
  assign bist_active = (mode == TEST);

endmodule
