// Order lists of all clients and their ORD macros
module tfe_part_lists
  import tfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    clear,
  input  logic                    ready,

  // Appends at P4, pops at Q0
  input  logic                    append_valid,
  input  logic [INDEX_W-1:0]      append_index,
  input  logic [CLIENTS-1:0]      append_clients,
  input  logic [CLIENTS-1:0]      pop,
  output logic [CLIENTS-1:0]      head_valid,
  output logic [CLIENTS*11-1:0]   head_index,
  output logic [CLIENTS-1:0]      full,
  output logic [CLIENTS-1:0]      empty,

  // March engine
  input  logic                    bist_select,
  input  logic                    march_access,
  input  logic                    march_write,
  input  logic [7:0]              march_address,
  input  logic                    march_data,
  input  logic                    march_mask_test,
  input  logic                    march_clear,
  output logic [ORD_MACROS-1:0]   fail
);

  logic [CLIENTS-1:0]    write_request;
  logic [CLIENTS*6-1:0]  write_slot;
  logic [CLIENTS*44-1:0] write_word;
  logic [CLIENTS-1:0]    write_grant;
  logic [CLIENTS-1:0]    read_request;
  logic [CLIENTS*6-1:0]  read_slot;
  logic [CLIENTS-1:0]    read_grant;
  logic [CLIENTS-1:0]    response_valid;
  logic [ORD_MACROS-1:0] response_parity;
  logic [ORD_MACROS*44-1:0] response_word;

  for (genvar c = 0; c < CLIENTS; c++) begin : g_client
    tfe_part_list u_list (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .clear           (clear),
      .append          (append_valid && append_clients[c]),
      .append_index    (append_index),
      .pop             (pop[c]),
      .head_valid      (head_valid[c]),
      .head_index      (head_index[11 * c +: 11]),
      .full            (full[c]),
      .empty           (empty[c]),
      .write_request   (write_request[c]),
      .write_slot      (write_slot[6 * c +: 6]),
      .write_word      (write_word[44 * c +: 44]),
      .write_grant     (write_grant[c]),
      .read_request    (read_request[c]),
      .read_slot       (read_slot[6 * c +: 6]),
      .read_grant      (read_grant[c]),
      .response_valid  (response_valid[c]),
      .response_parity (response_parity[c / 4]),
      .response_word   (response_word[44 * (c / 4) +: 44])
    );
  end

  // Clients 4m to 4m+3 share ORD macro m
  for (genvar m = 0; m < ORD_MACROS; m++) begin : g_macro
    localparam int FIRST = 4 * m;
    localparam int USERS = (CLIENTS - FIRST >= 4) ? 4 : CLIENTS - FIRST;

    tfe_part_order #(
      .USERS (USERS)
    ) u_order (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .ready           (ready),
      .write_request   (write_request[FIRST +: USERS]),
      .write_slot      (write_slot[6 * FIRST +: 6 * USERS]),
      .write_word      (write_word[44 * FIRST +: 44 * USERS]),
      .write_grant     (write_grant[FIRST +: USERS]),
      .read_request    (read_request[FIRST +: USERS]),
      .read_slot       (read_slot[6 * FIRST +: 6 * USERS]),
      .read_grant      (read_grant[FIRST +: USERS]),
      .response_valid  (response_valid[FIRST +: USERS]),
      .response_parity (response_parity[m]),
      .response_word   (response_word[44 * m +: 44]),
      .bist_select     (bist_select),
      .march_access    (march_access),
      .march_write     (march_write),
      .march_address   (march_address),
      .march_data      (march_data),
      .march_mask_test (march_mask_test),
      .march_clear     (march_clear),
      .fail            (fail[m])
    );
  end

endmodule
