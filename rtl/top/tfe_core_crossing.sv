// Core side of the APB request/acknowledge crossing. A synchronized request
// copies the address, write data and direction that the APB side holds in its
// own registers, starts one access and, when it is done, raises the
// acknowledge with the read data and error held until the request falls.
// After a core reset a request is taken only once the request has been seen
// low, so a request raised before the reset ended is dropped.
module tfe_core_crossing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_wdata,
  input  logic        request_write,
  output logic        access_start,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  output logic        access_write,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error,
  output logic        core_busy,
  output logic        core_ack,
  output logic [31:0] core_rdata,
  output logic        core_error
);

  logic request_sync;
  logic armed;
  logic take;
  logic copy_clk;
  logic result_clk;

  // Reads as set after a core reset until the real level has come through
  tfe_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign take = armed && request_sync && !core_busy;

  // Handshake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      access_start <= 1'b0;
      core_busy <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      access_start <= take;
      if (!request_sync) begin
        armed <= 1'b1;
      end

      if (take) begin
        core_busy <= 1'b1;
      end else if (core_ack && !request_sync) begin
        core_busy <= 1'b0;
      end

      if (access_done) begin
        core_ack <= 1'b1;
      end else if (!request_sync) begin
        core_ack <= 1'b0;
      end
    end
  end

  // Copied fields, qualified by the synchronized request
  tfe_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    access_address <= request_address;
    access_wdata <= request_wdata;
    access_write <= request_write;
  end

  // Result held under the acknowledge
  tfe_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (access_done),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    core_rdata <= access_rdata;
    core_error <= access_error;
  end

endmodule
