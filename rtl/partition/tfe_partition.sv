// Sumbing-TFE partition: last-value store, subscriptions, order lists and drain for CLIENTS clients
//
// Ticks from the spine store their payload in the last-value store and append the instrument to the list of every
// subscribed client whose pending bit was clear. The drain pops the lists of ready clients and sends the newest
// payload of each pending instrument on the egress stream. Every port is registered at the boundary, and every
// macro sits behind a BIST mux driven by the partition's own March engine.
module tfe_partition
  import tfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Tick broadcast
  input  logic                  tick_valid,
  input  logic [INDEX_W-1:0]    tick_index,
  input  logic [TYPE_W-1:0]     tick_type,
  input  logic [PAYLOAD_W-1:0]  tick_payload,

  // Configuration
  input  logic                  cfg_valid,
  input  logic [1:0]            cfg_op,
  input  logic [CLIENT_W-1:0]   cfg_client,
  input  logic [INDEX_W-1:0]    cfg_index,
  input  logic                  cfg_overflow_clear,
  output logic                  cfg_done,
  output logic                  cfg_subscribed,
  output logic                  cfg_pending,
  output logic                  cfg_error,
  output logic                  cfg_flush_busy,
  output logic [31:0]           cfg_overflow_count,
  output logic                  cfg_init_done,

  // BIST
  input  logic                  bist_enable,
  input  logic                  bist_start,
  output logic                  bist_done,
  output logic [MACROS-1:0]     bist_fail,

  // Test
  input  logic                  test_mode,
  input  logic                  scan_en,
  // Chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PART_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PART_CHAINS-1:0] scan_out,

  // Egress
  output logic                  egress_valid,
  input  logic                  egress_ready,
  output logic [UPDATE_W-1:0]   egress_data,
  input  logic [CLIENTS-1:0]    client_ready
);

  localparam int EGRESS_DEPTH = 4;

  // Reset register; test mode takes the port reset directly
  logic reset_q;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  assign reset_n = test_mode ? rst_n : reset_q;

  // Input registers
  logic                 tick_valid_q;
  logic [INDEX_W-1:0]   tick_index_q;
  logic [TYPE_W-1:0]    tick_type_q;
  logic [PAYLOAD_W-1:0] tick_payload_q;
  logic                 cfg_valid_q;
  logic                 cfg_overflow_clear_q;
  logic [1:0]           cfg_op_q;
  logic [CLIENT_W-1:0]  cfg_client_q;
  logic [INDEX_W-1:0]   cfg_index_q;
  logic                 bist_enable_q;
  logic                 bist_start_q;
  logic [CLIENTS-1:0]   client_ready_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tick_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      cfg_overflow_clear_q <= 1'b0;
      bist_enable_q <= 1'b0;
      bist_start_q <= 1'b0;
      client_ready_q <= '0;
    end else begin
      tick_valid_q <= tick_valid;
      cfg_valid_q <= cfg_valid;
      cfg_overflow_clear_q <= cfg_overflow_clear;
      bist_enable_q <= bist_enable;
      bist_start_q <= bist_start;
      client_ready_q <= client_ready;
    end
  end

  always_ff @(posedge clk) begin
    tick_index_q <= tick_index;
    tick_type_q <= tick_type;
    tick_payload_q <= tick_payload;
    cfg_op_q <= cfg_op;
    cfg_client_q <= cfg_client;
    cfg_index_q <= cfg_index;
  end

  // Mode and initialization
  logic       ready;
  logic       init_done;
  logic       init_active;
  logic [7:0] init_row;
  logic       bist_select;
  logic       bist_active;

  tfe_part_mode u_mode (
    .clk         (clk),
    .rst_n       (reset_n),
    .bist_enable (bist_enable_q),
    .ready       (ready),
    .init_done   (init_done),
    .init_active (init_active),
    .init_row    (init_row),
    .bist_select (bist_select),
    .bist_active (bist_active)
  );

  // March engine
  logic       march_access;
  logic       march_write;
  logic [7:0] march_address;
  logic       march_data;
  logic       march_mask_test;
  logic       march_mask_odd;
  logic       march_clear;
  logic       march_done;

  tfe_part_march u_march (
    .clk             (clk),
    .rst_n           (reset_n),
    .active          (bist_active),
    .start           (bist_start_q),
    .march_access    (march_access),
    .march_write     (march_write),
    .march_address   (march_address),
    .march_data      (march_data),
    .march_mask_test (march_mask_test),
    .march_mask_odd  (march_mask_odd),
    .march_clear     (march_clear),
    .done            (march_done)
  );

  // Tick pipeline
  logic                 tick_read;
  logic [INDEX_W-1:0]   tick_read_index;
  logic [7:0]           tick_read_row;
  logic [1:0]           tick_read_bank;
  logic                 tick_write;
  logic [INDEX_W-1:0]   tick_write_index;
  logic [PAYLOAD_W-1:0] tick_write_payload;
  logic [CLIENTS-1:0]   tick_subscribed;
  logic [CLIENTS-1:0]   tick_pending;
  logic                 append_valid;
  logic [INDEX_W-1:0]   append_index;
  logic [CLIENTS-1:0]   append_clients;
  logic [CLIENT_W:0]    refused_count;
  logic [CLIENTS-1:0]   list_full;

  tfe_part_tick u_tick (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .ready          (ready),
    .tick_valid     (tick_valid_q),
    .tick_index     (tick_index_q),
    .tick_type      (tick_type_q),
    .tick_payload   (tick_payload_q),
    .read_valid     (tick_read),
    .read_index     (tick_read_index),
    .write_valid    (tick_write),
    .write_index    (tick_write_index),
    .write_payload  (tick_write_payload),
    .subscribed     (tick_subscribed),
    .pending        (tick_pending),
    .full           (list_full),
    .append_valid   (append_valid),
    .append_index   (append_index),
    .append_clients (append_clients),
    .refused_count  (refused_count)
  );

  assign tick_read_row = tick_read_index[10:3];
  assign tick_read_bank = tick_read_index[1:0];

  // Drain
  logic [CLIENTS-1:0]    head_valid;
  logic [CLIENTS*11-1:0] head_index;
  logic [CLIENTS-1:0]    list_empty;
  logic [CLIENTS-1:0]    flushing;
  logic [CLIENTS-1:0]    pop;
  logic                  pick_valid;
  logic                  pick_flush;
  logic [CLIENT_W-1:0]   pick_client;
  logic [INDEX_W-1:0]    pick_index;
  logic [2:0]            fetch_select;
  logic [PAYLOAD_W-1:0]  pop_payload;
  logic                  flush_in_flight;
  logic                  update_valid;
  logic [UPDATE_W-1:0]   update_data;
  logic                  credit_return;

  tfe_part_drain #(
    .EGRESS_DEPTH (EGRESS_DEPTH)
  ) u_drain (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .clear           (init_active),
    .ready           (ready),
    .client_ready    (client_ready_q),
    .flushing        (flushing),
    .head_valid      (head_valid),
    .head_index      (head_index),
    .hold0_valid     (tick_valid_q),
    .hold0_bank      (tick_index_q[1:0]),
    .hold1_valid     (tick_read),
    .hold1_bank      (tick_read_bank),
    .credit_return   (credit_return),
    .pop             (pop),
    .pick_valid      (pick_valid),
    .pick_flush      (pick_flush),
    .pick_client     (pick_client),
    .pick_index      (pick_index),
    .fetch_select    (fetch_select),
    .payload         (pop_payload),
    .flush_in_flight (flush_in_flight),
    .update_valid    (update_valid),
    .update_data     (update_data)
  );

  tfe_part_egress #(
    .EGRESS_DEPTH (EGRESS_DEPTH)
  ) u_egress (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .write_valid  (update_valid),
    .write_data   (update_data),
    .moved        (credit_return),
    .egress_ready (egress_ready),
    .egress_valid (egress_valid),
    .egress_data  (egress_data)
  );

  // Order lists
  logic [ORD_MACROS-1:0] ord_fail;

  tfe_part_lists u_lists (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .clear           (init_active),
    .ready           (ready),
    .append_valid    (append_valid),
    .append_index    (append_index),
    .append_clients  (append_clients),
    .pop             (pop),
    .head_valid      (head_valid),
    .head_index      (head_index),
    .full            (list_full),
    .empty           (list_empty),
    .bist_select     (bist_select),
    .march_access    (march_access),
    .march_write     (march_write),
    .march_address   (march_address),
    .march_data      (march_data),
    .march_mask_test (march_mask_test),
    .march_clear     (march_clear),
    .fail            (ord_fail)
  );

  // Last-value store
  logic [LVS_MACROS-1:0] lvs_fail;

  tfe_part_store u_store (
    .clk              (clk),
    .rst_n            (reset_n),
    .tick_read        (tick_read),
    .tick_read_row    (tick_read_row),
    .tick_read_bank   (tick_read_bank),
    .tick_write       (tick_write),
    .tick_write_index (tick_write_index),
    .tick_payload     (tick_write_payload),
    .pop_read         (pick_valid && !pick_flush),
    .pop_read_row     (pick_index[10:3]),
    .pop_read_bank    (pick_index[1:0]),
    .pop_select       (fetch_select),
    .pop_payload      (pop_payload),
    .bist_select      (bist_select),
    .march_access     (march_access),
    .march_write      (march_write),
    .march_address    (march_address),
    .march_data       (march_data),
    .march_mask_test  (march_mask_test),
    .march_clear      (march_clear),
    .fail             (lvs_fail)
  );

  // Configuration
  logic                  cfg_sub_read;
  logic                  cfg_sub_write;
  logic                  cfg_pend_read;
  logic [CLIENT_W-1:0]   cfg_access_client;
  logic [INDEX_W-1:0]    cfg_access_index;
  logic [127:0]          cfg_sub_word;
  logic [127:0]          cfg_sub_data;
  logic                  cfg_pend_bit;
  logic                  cfg_done_d;
  logic                  cfg_error_d;
  logic                  cfg_subscribed_d;
  logic                  cfg_pending_d;
  logic                  cfg_flush_busy_d;

  tfe_part_config u_config (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .ready           (ready),
    .request_valid   (cfg_valid_q),
    .request_op      (cfg_op_q),
    .request_client  (cfg_client_q),
    .request_index   (cfg_index_q),
    .tick_read       (tick_read),
    .sub_read        (cfg_sub_read),
    .sub_write       (cfg_sub_write),
    .pend_read       (cfg_pend_read),
    .client          (cfg_access_client),
    .index           (cfg_access_index),
    .sub_word        (cfg_sub_word),
    .sub_data        (cfg_sub_data),
    .pend_bit        (cfg_pend_bit),
    .list_empty      (list_empty),
    .flush_in_flight (flush_in_flight),
    .flushing        (flushing),
    .done            (cfg_done_d),
    .error           (cfg_error_d),
    .subscribed      (cfg_subscribed_d),
    .pending         (cfg_pending_d),
    .flush_busy      (cfg_flush_busy_d)
  );

  // Subscribed and pending bits
  logic [SUB_MACROS-1:0]  sub_fail;
  logic [PEND_MACROS-1:0] pend_fail;

  tfe_part_flags u_flags (
    .clk              (clk),
    .rst_n            (reset_n),
    .tick_read        (tick_read),
    .tick_read_index  (tick_read_index),
    .tick_write       (tick_write),
    .tick_write_row   (tick_write_index[10:4]),
    .tick_write_bank  (tick_write_index[1:0]),
    .tick_full        (list_full),
    .tick_subscribed  (tick_subscribed),
    .tick_pending     (tick_pending),
    .pop_clear        (pick_valid),
    .pop_client       (pick_client),
    .pop_index        (pick_index),
    .cfg_sub_read     (cfg_sub_read),
    .cfg_sub_write    (cfg_sub_write),
    .cfg_pend_read    (cfg_pend_read),
    .cfg_client       (cfg_access_client),
    .cfg_index        (cfg_access_index),
    .cfg_sub_word     (cfg_sub_word),
    .cfg_sub_data     (cfg_sub_data),
    .cfg_pend_bit     (cfg_pend_bit),
    .init_active      (init_active),
    .init_row         (init_row),
    .bist_select      (bist_select),
    .march_access     (march_access),
    .march_write      (march_write),
    .march_address    (march_address),
    .march_data       (march_data),
    .march_mask_test  (march_mask_test),
    .march_mask_odd   (march_mask_odd),
    .march_clear      (march_clear),
    .sub_fail         (sub_fail),
    .pend_fail        (pend_fail)
  );

  // Output registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_done <= 1'b0;
      cfg_error <= 1'b0;
      cfg_subscribed <= 1'b0;
      cfg_pending <= 1'b0;
      cfg_flush_busy <= 1'b0;
      cfg_init_done <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      cfg_done <= cfg_done_d;
      cfg_error <= cfg_error_d;
      cfg_subscribed <= cfg_subscribed_d;
      cfg_pending <= cfg_pending_d;
      cfg_flush_busy <= cfg_flush_busy_d;
      cfg_init_done <= init_done;
      bist_done <= march_done;
      bist_fail <= {ord_fail, pend_fail, sub_fail, lvs_fail};
    end
  end

  // Overflow counter, which is its own output register
  logic overflow_load;
  logic overflow_clk;

  assign overflow_load = !reset_n || cfg_overflow_clear_q || (refused_count != '0);

  tfe_clock_gate u_overflow_gate (
    .clk         (clk),
    .enable      (overflow_load),
    .test_enable (scan_en),
    .gated_clk   (overflow_clk)
  );

  // A clear wins over refusals counted in the same cycle
  always_ff @(posedge overflow_clk) begin
    if (!reset_n) begin
      cfg_overflow_count <= 32'd0;
    end else if (cfg_overflow_clear_q) begin
      cfg_overflow_count <= 32'd0;
    end else begin
      cfg_overflow_count <= cfg_overflow_count + 32'(refused_count);
    end
  end

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
