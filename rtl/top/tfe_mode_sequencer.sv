// Initialization and BIST sequence of the core. After a reset the core waits
// for the directory sweep and every partition's init, then reports ready once
// the APB side has seen it not ready. A BIST request closes the feed, lets the
// pipelines drain, raises bist_enable, starts every March engine 8 cycles
// later, lowers bist_enable 8 cycles after the last done and initializes again.
module tfe_mode_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_request,
  input  logic       pipeline_busy,
  input  logic       cfg_busy,
  input  logic       sweep_busy,
  input  logic       directory_done,
  input  logic [7:0] partition_done,
  input  logic [7:0] partition_init_done,
  input  logic       apb_ready_seen,
  output logic [2:0] state,
  output logic       core_ready,
  output logic       feed_open,
  output logic       bist_busy,
  output logic       bist_done,
  output logic       init_done,
  output logic       bist_enable,
  output logic       bist_start,
  output logic       sweep_start
);

  // bist_state codes
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] DRAIN = 3'd1;
  localparam logic [2:0] SETTLE = 3'd2;
  localparam logic [2:0] RUN = 3'd3;
  localparam logic [2:0] EXIT = 3'd4;
  localparam logic [2:0] INIT = 3'd5;

  // Cycles after the feed closes for the last beat to reach the lists
  localparam int DRAIN_CYCLES = 32;

  logic       apb_ready_sync;
  logic       apb_saw_reset;
  logic       partitions_done;
  logic       partitions_ready;
  logic [5:0] count;
  logic       init_complete;

  // Echo of the APB side's ready flag; set after a core reset until it comes through
  tfe_sync #(
    .RESET_VALUE (1'b1)
  ) u_seen_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (apb_ready_seen),
    .data_out (apb_ready_sync)
  );

  // Partition levels, registered after their run up the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partitions_done <= 1'b0;
      partitions_ready <= 1'b0;
    end else begin
      partitions_done <= &partition_done;
      partitions_ready <= &partition_init_done;
    end
  end

  assign init_done = !sweep_busy && partitions_ready;
  assign init_complete = (state == INIT) && init_done && !sweep_start && (core_ready || apb_saw_reset);

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INIT;
      count <= 6'd0;
      apb_saw_reset <= 1'b0;
      core_ready <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_enable <= 1'b0;
      bist_start <= 1'b0;
      sweep_start <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      sweep_start <= 1'b0;
      if (!apb_ready_sync) begin
        apb_saw_reset <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (bist_request) begin
            state <= DRAIN;
            count <= 6'd0;
            bist_busy <= 1'b1;
            bist_done <= 1'b0;
          end
        end
        DRAIN: begin
          if (pipeline_busy || cfg_busy) begin
            count <= 6'd0;
          end else if (count == 6'(DRAIN_CYCLES - 1)) begin
            state <= SETTLE;
            count <= 6'd0;
            bist_enable <= 1'b1;
          end else begin
            count <= count + 6'd1;
          end
        end
        SETTLE: begin
          if (count == 6'd7) begin
            state <= RUN;
            count <= 6'd0;
            bist_start <= 1'b1;
          end else begin
            count <= count + 6'd1;
          end
        end
        RUN: begin
          if (directory_done && partitions_done && !bist_start) begin
            state <= EXIT;
            count <= 6'd0;
            bist_done <= 1'b1;
          end
        end
        EXIT: begin
          count <= count + 6'd1;
          if (count == 6'd7) begin
            bist_enable <= 1'b0;
          end
          if (count == 6'd15) begin
            state <= INIT;
            sweep_start <= 1'b1;
          end
        end
        default: begin
          if (init_complete) begin
            state <= IDLE;
            core_ready <= 1'b1;
            bist_busy <= 1'b0;
          end
        end
      endcase
    end
  end

  assign feed_open = (state == IDLE) && core_ready;

  // Mode change spacing
  assert property (@(posedge clk) disable iff (!rst_n) !bist_start || (bist_enable
                   && $past(bist_enable, 1) && $past(bist_enable, 2) && $past(bist_enable, 3)
                   && $past(bist_enable, 4) && $past(bist_enable, 5) && $past(bist_enable, 6)
                   && $past(bist_enable, 7) && $past(bist_enable, 8)));
  assert property (@(posedge clk) disable iff (!rst_n) bist_enable || !$past(bist_enable) || $past(directory_done && partitions_done, 8));

endmodule
