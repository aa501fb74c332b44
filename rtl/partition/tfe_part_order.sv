// ORD macro of four clients: port arbitration, macro input register and read return
//
// Each edge the port takes one access for its clients: a completed tail word if any is waiting, else a head word
// prefetch. The access is registered next to the macro and the read word returns to its client's head word two
// edges after the grant.
module tfe_part_order #(
  parameter int USERS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               ready,

  input  logic [USERS-1:0]   write_request,
  input  logic [USERS*6-1:0] write_slot,
  input  logic [USERS*44-1:0] write_word,
  output logic [USERS-1:0]   write_grant,
  input  logic [USERS-1:0]   read_request,
  input  logic [USERS*6-1:0] read_slot,
  output logic [USERS-1:0]   read_grant,
  output logic [USERS-1:0]   response_valid,
  output logic               response_parity,
  output logic [43:0]        response_word,

  // March engine
  input  logic               bist_select,
  input  logic               march_access,
  input  logic               march_write,
  input  logic [7:0]         march_address,
  input  logic               march_data,
  input  logic               march_mask_test,
  input  logic               march_clear,
  output logic               fail
);

  logic [USERS-1:0] write_before;
  logic [USERS-1:0] read_before;
  logic             any_write;
  logic             any_read;
  logic [1:0]       write_user;
  logic [1:0]       read_user;

  logic             macro_enable;
  logic             macro_write;
  logic [7:0]       macro_address;
  logic             word_clk;
  logic [43:0]      macro_word;
  logic [63:0]      macro_data;
  // The upper five bits of every entry are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]      read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic             issue_valid;
  logic [1:0]       issue_user;
  logic             issue_parity;
  logic             return_valid;
  logic [1:0]       return_user;
  logic             return_parity;

  // Writes go ahead of prefetch reads, lowest client first
  assign write_before[0] = 1'b0;
  assign read_before[0] = 1'b0;

  for (genvar u = 1; u < USERS; u++) begin : g_prefix
    assign write_before[u] = write_before[u-1] | write_request[u-1];
    assign read_before[u] = read_before[u-1] | read_request[u-1];
  end

  assign any_write = ready && (|write_request);
  assign any_read = ready && !(|write_request) && (|read_request);
  assign write_grant = any_write ? (write_request & ~write_before) : '0;
  assign read_grant = any_read ? (read_request & ~read_before) : '0;

  always_comb begin
    write_user = 2'd0;
    read_user = 2'd0;
    for (int u = 0; u < USERS; u++) begin
      if (write_grant[u]) begin
        write_user = u[1:0];
      end
      if (read_grant[u]) begin
        read_user = u[1:0];
      end
    end
  end

  // Macro input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
    end else begin
      macro_enable <= any_write || any_read;
      macro_write <= any_write;
    end
  end

  always_ff @(posedge clk) begin
    if (any_write) begin
      macro_address <= {write_user, write_slot[6 * write_user +: 6]};
    end else if (any_read) begin
      macro_address <= {read_user, read_slot[6 * read_user +: 6]};
    end
  end

  tfe_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (any_write),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    macro_word <= write_word[44 * write_user +: 44];
  end

  // Entries are 16 bits wide in the macro, upper bits zero
  for (genvar k = 0; k < 4; k++) begin : g_pack
    assign macro_data[16 * k +: 16] = {5'd0, macro_word[11 * k +: 11]};
  end

  tfe_part_sram_port #(
    .WIDTH (64)
  ) u_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (macro_enable),
    .write           (macro_write),
    .address         (macro_address),
    .write_data      (macro_data),
    .read_data       (read_data),
    .bist_select     (bist_select),
    .march_access    (march_access),
    .march_write     (march_write),
    .march_address   (march_address),
    .march_data      (march_data),
    .march_mask_test (march_mask_test),
    .march_clear     (march_clear),
    .fail            (fail)
  );

  // Read return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      issue_valid <= any_read;
      return_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_user <= read_user;
    issue_parity <= read_slot[6 * read_user];
    return_user <= issue_user;
    return_parity <= issue_parity;
  end

  always_comb begin
    for (int u = 0; u < USERS; u++) begin
      response_valid[u] = return_valid && (return_user == u[1:0]);
    end
  end

  assign response_parity = return_parity;
  for (genvar k = 0; k < 4; k++) begin : g_entry
    assign response_word[11 * k +: 11] = read_data[16 * k +: 11];
  end

endmodule
