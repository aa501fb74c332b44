// APB3 slave on apb_clk, with the APB-domain registers and the APB side of
// the request/acknowledge crossing. ID and CORE_STATUS answer here; every
// other address is passed to the core, which answers with held read data and
// an error flag under its acknowledge. A core access waits until the core shows
// neither busy nor acknowledge, which also covers an APB reset alone, and then
// completes at once with PSLVERR if the core is not ready. Address, write data
// and direction are registered as the request rises and held while it is high.
module tfe_apb_slave (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic [9:0]  request_address,
  output logic [31:0] request_wdata,
  output logic        request_write,
  input  logic        core_ready,
  input  logic        core_busy,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_error,
  output logic        ready_seen
);

  localparam logic [31:0] ID = 32'h5446_4531;

  logic        ready_sync;
  logic        busy_sync;
  logic        ack_sync;
  logic        access;
  logic        local_id;
  logic        local_status;
  logic        complete;
  logic        request_start;
  logic        request_clk;
  logic [31:0] complete_data;
  logic        complete_error;
  logic        data_load;
  logic        data_clk;

  // Core levels
  tfe_sync #(
    .RESET_VALUE (1'b0)
  ) u_ready_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .data_in  (core_ready),
    .data_out (ready_sync)
  );

  // Busy reads as set after an APB reset, until the core is seen idle
  tfe_sync #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .data_in  (core_busy),
    .data_out (busy_sync)
  );

  tfe_sync #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .data_in  (core_ack),
    .data_out (ack_sync)
  );

  assign ready_seen = ready_sync;

  // Access phase decode
  assign access = apb_psel && apb_penable && !apb_pready;
  assign local_id = apb_paddr[11:2] == 10'd0;
  assign local_status = apb_paddr[11:2] == 10'd1;

  always_comb begin
    complete = 1'b0;
    complete_data = 32'd0;
    complete_error = 1'b0;
    if (access) begin
      if (local_id) begin
        complete = 1'b1;
        complete_data = ID;
        complete_error = apb_pwrite;
      end else if (local_status) begin
        complete = 1'b1;
        complete_data = {31'd0, ready_sync};
        complete_error = apb_pwrite;
      end else if (request) begin
        if (ack_sync) begin
          complete = 1'b1;
          complete_data = core_rdata;
          complete_error = core_error;
        end else if (!ready_sync) begin
          complete = 1'b1;
          complete_error = 1'b1;
        end
      end else if (!busy_sync && !ack_sync && !ready_sync) begin
        complete = 1'b1;
        complete_error = 1'b1;
      end
    end
  end

  // Request, held until the acknowledge or until the core falls out of ready
  assign request_start = !request && access && !local_id && !local_status && ready_sync && !busy_sync && !ack_sync;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
    end else if (request) begin
      if (ack_sync || !ready_sync) begin
        request <= 1'b0;
      end
    end else if (request_start) begin
      request <= 1'b1;
    end
  end

  // Fields under the request. They have no reset, so an APB reset during an
  // access leaves them as the core may still copy them.
  tfe_clock_gate u_request_gate (
    .clk         (apb_clk),
    .enable      (request_start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address <= apb_paddr[11:2];
    request_wdata <= apb_pwdata;
    request_write <= apb_pwrite;
  end

  // Response
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= complete;
      apb_pslverr <= complete && complete_error;
    end
  end

  assign data_load = complete || !apb_rst_n;

  tfe_clock_gate u_data_gate (
    .clk         (apb_clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!apb_rst_n) begin
      apb_prdata <= 32'd0;
    end else begin
      apb_prdata <= complete_data;
    end
  end

endmodule
