// Sumbing-TFE engine: the spine logic, the directory and eight partitions.
// A feed beat is looked up in the two-way directory and the stash, and the
// hit is broadcast as a tick to a register station per pair and on to both
// partitions of that pair. The APB port reaches the core registers through
// one request/acknowledge crossing.
module tfe_engine
  import tfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    apb_clk,
  input  logic                    apb_rst_n,
  input  logic                    feed_valid,
  output logic                    feed_ready,
  input  logic [255:0]            feed_data,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,
  output logic [7:0]              egress_valid,
  input  logic [7:0]              egress_ready,
  output logic [767:0]            egress_data,
  input  logic [8*CLIENTS-1:0]    client_ready,
  input  logic                    test_mode,
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [99:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [99:0]             scan_out
);

  // Resets
  logic core_rst_n;
  logic apb_core_rst_n;

  tfe_reset_sync u_core_reset (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  tfe_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .raw_rst_n (apb_rst_n),
    .test_mode (test_mode),
    .rst_n     (apb_core_rst_n)
  );

  // Feed register
  logic        feed_allow;
  logic        feed_open;
  logic        control_enable;
  logic        beat_valid;
  logic [7:0]  beat_type;
  logic [15:0] beat_locate;
  logic [63:0] beat_payload;

  assign feed_allow = control_enable && feed_open;

  tfe_feed_register u_feed (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .allow        (feed_allow),
    .feed_valid   (feed_valid),
    .feed_ready   (feed_ready),
    .feed_data    (feed_data),
    .beat_valid   (beat_valid),
    .beat_type    (beat_type),
    .beat_locate  (beat_locate),
    .beat_payload (beat_payload)
  );

  // Directory
  logic [10:0][15:0] hash0_rows;
  logic [10:0][15:0] hash1_rows;
  logic              lookup_valid;
  logic              host_request;
  logic              host_write;
  logic              host_way;
  logic [15:0]       host_locate;
  logic [10:0]       host_row;
  logic [31:0]       host_data;
  logic [6:0]        host_invert;
  logic              host_grant;
  logic              sweep_start;
  logic              sweep_busy;
  logic              bist_enable;
  logic              bist_start;
  logic              directory_done;
  logic [1:0]        directory_fail;
  logic [1:0][38:0]  way_word;
  logic [1:0][6:0]   way_syndrome;

  tfe_directory u_directory (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .hash0_rows    (hash0_rows),
    .hash1_rows    (hash1_rows),
    .lookup_slot   (beat_valid),
    .lookup_valid  (lookup_valid),
    .lookup_locate (beat_locate),
    .host_request  (host_request),
    .host_write    (host_write),
    .host_way      (host_way),
    .host_locate   (host_locate),
    .host_row      (host_row),
    .host_data     (host_data),
    .host_invert   (host_invert),
    .host_grant    (host_grant),
    .sweep_start   (sweep_start),
    .sweep_busy    (sweep_busy),
    .bist_enable   (bist_enable),
    .bist_start    (bist_start),
    .bist_done     (directory_done),
    .bist_fail     (directory_fail),
    .way0_word     (way_word[0]),
    .way1_word     (way_word[1]),
    .way0_syndrome (way_syndrome[0]),
    .way1_syndrome (way_syndrome[1])
  );

  // Stash
  logic        stash_write;
  logic [2:0]  stash_entry;
  logic [27:0] stash_word;
  logic [27:0] stash_read_word;
  logic        stash_hit;
  logic [10:0] stash_index;

  tfe_stash u_stash (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write_enable  (stash_write),
    .write_entry   (stash_entry),
    .write_word    (stash_word),
    .read_entry    (stash_entry),
    .read_word     (stash_read_word),
    .lookup_locate (beat_locate),
    .hit           (stash_hit),
    .hit_index     (stash_index)
  );

  // Compare, select and broadcast register
  logic [1:0][31:0] way_data;
  logic [1:0]       way_single;
  logic [1:0]       way_double;
  logic [1:0][6:0]  way_check;
  logic             tick_valid;
  logic [10:0]      tick_index;
  logic [7:0]       tick_type;
  logic [63:0]      tick_payload;
  logic             type_drop;
  logic             miss;
  logic             ecc_drop;
  logic [1:0]       corrected;
  logic             lookup_busy;

  tfe_lookup_select u_select (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_type     (beat_type),
    .beat_locate   (beat_locate),
    .beat_payload  (beat_payload),
    .lookup_valid  (lookup_valid),
    .way0_word     (way_word[0][31:0]),
    .way1_word     (way_word[1][31:0]),
    .way0_syndrome (way_syndrome[0]),
    .way1_syndrome (way_syndrome[1]),
    .stash_hit     (stash_hit),
    .stash_index   (stash_index),
    .way_data      (way_data),
    .way_single    (way_single),
    .way_double    (way_double),
    .tick_valid    (tick_valid),
    .tick_index    (tick_index),
    .tick_type     (tick_type),
    .tick_payload  (tick_payload),
    .type_drop     (type_drop),
    .miss          (miss),
    .ecc_drop      (ecc_drop),
    .corrected     (corrected),
    .busy          (lookup_busy)
  );

  assign way_check[0] = way_word[0][38:32];
  assign way_check[1] = way_word[1][38:32];

  // Pair tap stations
  logic [3:0]        station_valid;
  logic [3:0][10:0]  station_index;
  logic [3:0][7:0]   station_type;
  logic [3:0][63:0]  station_payload;

  for (genvar k = 0; k < 4; k++) begin : g_station
    tfe_pair_station u_station (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .tick_valid_in   (tick_valid),
      .tick_index_in   (tick_index),
      .tick_type_in    (tick_type),
      .tick_payload_in (tick_payload),
      .tick_valid      (station_valid[k]),
      .tick_index      (station_index[k]),
      .tick_type       (station_type[k]),
      .tick_payload    (station_payload[k])
    );
  end

  // Counters
  logic [4:0]        count_clear;
  logic [4:0][31:0]  count;

  tfe_counters u_counters (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .feed_beat (beat_valid),
    .type_drop (type_drop),
    .miss      (miss),
    .ecc_drop  (ecc_drop),
    .corrected (corrected),
    .clear     (count_clear),
    .count     (count)
  );

  // APB slave and crossing
  logic        apb_request;
  logic [9:0]  apb_request_address;
  logic [31:0] apb_request_wdata;
  logic        apb_request_write;
  logic        core_ready;
  logic        core_busy;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_error;
  logic        apb_ready_seen;
  logic        access_start;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic        access_write;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;

  tfe_apb_slave u_apb (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_core_rst_n),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (apb_request),
    .request_address (apb_request_address),
    .request_wdata   (apb_request_wdata),
    .request_write   (apb_request_write),
    .core_ready      (core_ready),
    .core_busy       (core_busy),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .core_error      (core_error),
    .ready_seen      (apb_ready_seen)
  );

  tfe_core_crossing u_crossing (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .request         (apb_request),
    .request_address (apb_request_address),
    .request_wdata   (apb_request_wdata),
    .request_write   (apb_request_write),
    .access_start    (access_start),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_write    (access_write),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .core_busy       (core_busy),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .core_error      (core_error)
  );

  // Core registers
  logic                      init_done;
  logic                      bist_busy;
  logic                      bist_done;
  logic [2:0]                bist_state;
  logic                      bist_request;
  logic [7:0][MACROS-1:0]    partition_fail;
  logic [7:0][31:0]          cfg_overflow_count;
  logic [7:0]                cfg_overflow_clear;
  logic                      cfg_request;
  logic [1:0]                cfg_request_op;
  logic [2:0]                cfg_request_partition;
  logic [4:0]                cfg_request_client;
  logic [10:0]               cfg_request_index;
  logic                      cfg_access_done;
  logic                      cfg_access_error;
  logic                      cfg_result_subscribed;
  logic                      cfg_result_pending;
  logic [7:0]                cfg_outstanding;

  tfe_core_registers u_registers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .access_start      (access_start),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_write      (access_write),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .access_error      (access_error),
    .core_ready        (core_ready),
    .init_done         (init_done),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_state        (bist_state),
    .bist_request      (bist_request),
    .control_enable    (control_enable),
    .hash0_rows        (hash0_rows),
    .hash1_rows        (hash1_rows),
    .host_request      (host_request),
    .host_write        (host_write),
    .host_way          (host_way),
    .host_locate       (host_locate),
    .host_row          (host_row),
    .host_data         (host_data),
    .host_invert       (host_invert),
    .host_grant        (host_grant),
    .way_data          (way_data),
    .way_check         (way_check),
    .way_single        (way_single),
    .way_double        (way_double),
    .directory_fail    (directory_fail),
    .partition_fail    (partition_fail),
    .count             (count),
    .count_clear       (count_clear),
    .overflow_count    (cfg_overflow_count),
    .overflow_clear    (cfg_overflow_clear),
    .stash_write       (stash_write),
    .stash_entry       (stash_entry),
    .stash_word        (stash_word),
    .stash_read_word   (stash_read_word),
    .cfg_request       (cfg_request),
    .cfg_op            (cfg_request_op),
    .cfg_partition     (cfg_request_partition),
    .cfg_client        (cfg_request_client),
    .cfg_index         (cfg_request_index),
    .cfg_done          (cfg_access_done),
    .cfg_error         (cfg_access_error),
    .cfg_subscribed    (cfg_result_subscribed),
    .cfg_pending       (cfg_result_pending),
    .flush_outstanding (cfg_outstanding)
  );

  // Configuration sequencer
  logic [7:0]  cfg_valid;
  logic [1:0]  cfg_op;
  logic [4:0]  cfg_client;
  logic [10:0] cfg_index;
  logic [7:0]  cfg_done;
  logic [7:0]  cfg_subscribed;
  logic [7:0]  cfg_pending;
  logic [7:0]  cfg_error;
  logic [7:0]  cfg_flush_busy;
  logic [7:0]  cfg_init_done;

  tfe_cfg_sequencer u_cfg (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .request           (cfg_request),
    .request_op        (cfg_request_op),
    .request_partition (cfg_request_partition),
    .request_client    (cfg_request_client),
    .request_index     (cfg_request_index),
    .done              (cfg_access_done),
    .error             (cfg_access_error),
    .subscribed        (cfg_result_subscribed),
    .pending           (cfg_result_pending),
    .outstanding       (cfg_outstanding),
    .cfg_valid         (cfg_valid),
    .cfg_op            (cfg_op),
    .cfg_client        (cfg_client),
    .cfg_index         (cfg_index),
    .cfg_done          (cfg_done),
    .cfg_error         (cfg_error),
    .cfg_subscribed    (cfg_subscribed),
    .cfg_pending       (cfg_pending),
    .cfg_flush_busy    (cfg_flush_busy)
  );

  // Initialization and BIST sequencer
  logic [7:0] partition_done;
  logic       pipeline_busy;

  assign pipeline_busy = lookup_busy || (|station_valid);

  tfe_mode_sequencer u_mode (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .bist_request        (bist_request),
    .pipeline_busy       (pipeline_busy),
    .cfg_busy            (|cfg_outstanding),
    .sweep_busy          (sweep_busy),
    .directory_done      (directory_done),
    .partition_done      (partition_done),
    .partition_init_done (cfg_init_done),
    .apb_ready_seen      (apb_ready_seen),
    .state               (bist_state),
    .core_ready          (core_ready),
    .feed_open           (feed_open),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .init_done           (init_done),
    .bist_enable         (bist_enable),
    .bist_start          (bist_start),
    .sweep_start         (sweep_start)
  );

  // Partitions, west then east in each pair from south to north
  tfe_partition u_part0 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .tick_valid         (station_valid[0]),
    .tick_index         (station_index[0]),
    .tick_type          (station_type[0]),
    .tick_payload       (station_payload[0]),
    .cfg_valid          (cfg_valid[0]),
    .cfg_op             (cfg_op),
    .cfg_client         (cfg_client),
    .cfg_index          (cfg_index),
    .cfg_overflow_clear (cfg_overflow_clear[0]),
    .cfg_done           (cfg_done[0]),
    .cfg_subscribed     (cfg_subscribed[0]),
    .cfg_pending        (cfg_pending[0]),
    .cfg_error          (cfg_error[0]),
    .cfg_flush_busy     (cfg_flush_busy[0]),
    .cfg_overflow_count (cfg_overflow_count[0]),
    .cfg_init_done      (cfg_init_done[0]),
    .bist_enable        (bist_enable),
    .bist_start         (bist_start),
    .bist_done          (partition_done[0]),
    .bist_fail          (partition_fail[0]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:0]),
    .scan_out           (scan_out[11:0]),
    .egress_valid       (egress_valid[0]),
    .egress_ready       (egress_ready[0]),
    .egress_data        (egress_data[95:0]),
    .client_ready       (client_ready[CLIENTS * 0 +: CLIENTS])
  );

  tfe_partition u_part1 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .tick_valid         (station_valid[0]),
    .tick_index         (station_index[0]),
    .tick_type          (station_type[0]),
    .tick_payload       (station_payload[0]),
    .cfg_valid          (cfg_valid[1]),
    .cfg_op             (cfg_op),
    .cfg_client         (cfg_client),
    .cfg_index          (cfg_index),
    .cfg_overflow_clear (cfg_overflow_clear[1]),
    .cfg_done           (cfg_done[1]),
    .cfg_subscribed     (cfg_subscribed[1]),
    .cfg_pending        (cfg_pending[1]),
    .cfg_error          (cfg_error[1]),
    .cfg_flush_busy     (cfg_flush_busy[1]),
    .cfg_overflow_count (cfg_overflow_count[1]),
    .cfg_init_done      (cfg_init_done[1]),
    .bist_enable        (bist_enable),
    .bist_start         (bist_start),
    .bist_done          (partition_done[1]),
    .bist_fail          (partition_fail[1]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:12]),
    .scan_out           (scan_out[23:12]),
    .egress_valid       (egress_valid[1]),
    .egress_ready       (egress_ready[1]),
    .egress_data        (egress_data[191:96]),
    .client_ready       (client_ready[CLIENTS * 1 +: CLIENTS])
  );

  tfe_partition u_part2 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .tick_valid         (station_valid[1]),
    .tick_index         (station_index[1]),
    .tick_type          (station_type[1]),
    .tick_payload       (station_payload[1]),
    .cfg_valid          (cfg_valid[2]),
    .cfg_op             (cfg_op),
    .cfg_client         (cfg_client),
    .cfg_index          (cfg_index),
    .cfg_overflow_clear (cfg_overflow_clear[2]),
    .cfg_done           (cfg_done[2]),
    .cfg_subscribed     (cfg_subscribed[2]),
    .cfg_pending        (cfg_pending[2]),
    .cfg_error          (cfg_error[2]),
    .cfg_flush_busy     (cfg_flush_busy[2]),
    .cfg_overflow_count (cfg_overflow_count[2]),
    .cfg_init_done      (cfg_init_done[2]),
    .bist_enable        (bist_enable),
    .bist_start         (bist_start),
    .bist_done          (partition_done[2]),
    .bist_fail          (partition_fail[2]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[35:24]),
    .scan_out           (scan_out[35:24]),
    .egress_valid       (egress_valid[2]),
    .egress_ready       (egress_ready[2]),
    .egress_data        (egress_data[287:192]),
    .client_ready       (client_ready[CLIENTS * 2 +: CLIENTS])
  );

  tfe_partition u_part3 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .tick_valid         (station_valid[1]),
    .tick_index         (station_index[1]),
    .tick_type          (station_type[1]),
    .tick_payload       (station_payload[1]),
    .cfg_valid          (cfg_valid[3]),
    .cfg_op             (cfg_op),
    .cfg_client         (cfg_client),
    .cfg_index          (cfg_index),
    .cfg_overflow_clear (cfg_overflow_clear[3]),
    .cfg_done           (cfg_done[3]),
    .cfg_subscribed     (cfg_subscribed[3]),
    .cfg_pending        (cfg_pending[3]),
    .cfg_error          (cfg_error[3]),
    .cfg_flush_busy     (cfg_flush_busy[3]),
    .cfg_overflow_count (cfg_overflow_count[3]),
    .cfg_init_done      (cfg_init_done[3]),
    .bist_enable        (bist_enable),
    .bist_start         (bist_start),
    .bist_done          (partition_done[3]),
    .bist_fail          (partition_fail[3]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[47:36]),
    .scan_out           (scan_out[47:36]),
    .egress_valid       (egress_valid[3]),
    .egress_ready       (egress_ready[3]),
    .egress_data        (egress_data[383:288]),
    .client_ready       (client_ready[CLIENTS * 3 +: CLIENTS])
  );

  tfe_partition u_part4 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .tick_valid         (station_valid[2]),
    .tick_index         (station_index[2]),
    .tick_type          (station_type[2]),
    .tick_payload       (station_payload[2]),
    .cfg_valid          (cfg_valid[4]),
    .cfg_op             (cfg_op),
    .cfg_client         (cfg_client),
    .cfg_index          (cfg_index),
    .cfg_overflow_clear (cfg_overflow_clear[4]),
    .cfg_done           (cfg_done[4]),
    .cfg_subscribed     (cfg_subscribed[4]),
    .cfg_pending        (cfg_pending[4]),
    .cfg_error          (cfg_error[4]),
    .cfg_flush_busy     (cfg_flush_busy[4]),
    .cfg_overflow_count (cfg_overflow_count[4]),
    .cfg_init_done      (cfg_init_done[4]),
    .bist_enable        (bist_enable),
    .bist_start         (bist_start),
    .bist_done          (partition_done[4]),
    .bist_fail          (partition_fail[4]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[59:48]),
    .scan_out           (scan_out[59:48]),
    .egress_valid       (egress_valid[4]),
    .egress_ready       (egress_ready[4]),
    .egress_data        (egress_data[479:384]),
    .client_ready       (client_ready[CLIENTS * 4 +: CLIENTS])
  );

  tfe_partition u_part5 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .tick_valid         (station_valid[2]),
    .tick_index         (station_index[2]),
    .tick_type          (station_type[2]),
    .tick_payload       (station_payload[2]),
    .cfg_valid          (cfg_valid[5]),
    .cfg_op             (cfg_op),
    .cfg_client         (cfg_client),
    .cfg_index          (cfg_index),
    .cfg_overflow_clear (cfg_overflow_clear[5]),
    .cfg_done           (cfg_done[5]),
    .cfg_subscribed     (cfg_subscribed[5]),
    .cfg_pending        (cfg_pending[5]),
    .cfg_error          (cfg_error[5]),
    .cfg_flush_busy     (cfg_flush_busy[5]),
    .cfg_overflow_count (cfg_overflow_count[5]),
    .cfg_init_done      (cfg_init_done[5]),
    .bist_enable        (bist_enable),
    .bist_start         (bist_start),
    .bist_done          (partition_done[5]),
    .bist_fail          (partition_fail[5]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[71:60]),
    .scan_out           (scan_out[71:60]),
    .egress_valid       (egress_valid[5]),
    .egress_ready       (egress_ready[5]),
    .egress_data        (egress_data[575:480]),
    .client_ready       (client_ready[CLIENTS * 5 +: CLIENTS])
  );

  tfe_partition u_part6 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .tick_valid         (station_valid[3]),
    .tick_index         (station_index[3]),
    .tick_type          (station_type[3]),
    .tick_payload       (station_payload[3]),
    .cfg_valid          (cfg_valid[6]),
    .cfg_op             (cfg_op),
    .cfg_client         (cfg_client),
    .cfg_index          (cfg_index),
    .cfg_overflow_clear (cfg_overflow_clear[6]),
    .cfg_done           (cfg_done[6]),
    .cfg_subscribed     (cfg_subscribed[6]),
    .cfg_pending        (cfg_pending[6]),
    .cfg_error          (cfg_error[6]),
    .cfg_flush_busy     (cfg_flush_busy[6]),
    .cfg_overflow_count (cfg_overflow_count[6]),
    .cfg_init_done      (cfg_init_done[6]),
    .bist_enable        (bist_enable),
    .bist_start         (bist_start),
    .bist_done          (partition_done[6]),
    .bist_fail          (partition_fail[6]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[83:72]),
    .scan_out           (scan_out[83:72]),
    .egress_valid       (egress_valid[6]),
    .egress_ready       (egress_ready[6]),
    .egress_data        (egress_data[671:576]),
    .client_ready       (client_ready[CLIENTS * 6 +: CLIENTS])
  );

  tfe_partition u_part7 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .tick_valid         (station_valid[3]),
    .tick_index         (station_index[3]),
    .tick_type          (station_type[3]),
    .tick_payload       (station_payload[3]),
    .cfg_valid          (cfg_valid[7]),
    .cfg_op             (cfg_op),
    .cfg_client         (cfg_client),
    .cfg_index          (cfg_index),
    .cfg_overflow_clear (cfg_overflow_clear[7]),
    .cfg_done           (cfg_done[7]),
    .cfg_subscribed     (cfg_subscribed[7]),
    .cfg_pending        (cfg_pending[7]),
    .cfg_error          (cfg_error[7]),
    .cfg_flush_busy     (cfg_flush_busy[7]),
    .cfg_overflow_count (cfg_overflow_count[7]),
    .cfg_init_done      (cfg_init_done[7]),
    .bist_enable        (bist_enable),
    .bist_start         (bist_start),
    .bist_done          (partition_done[7]),
    .bist_fail          (partition_fail[7]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[95:84]),
    .scan_out           (scan_out[95:84]),
    .egress_valid       (egress_valid[7]),
    .egress_ready       (egress_ready[7]),
    .egress_data        (egress_data[767:672]),
    .client_ready       (client_ready[CLIENTS * 7 +: CLIENTS])
  );

  // Top chains are stitched by the flow
  assign scan_out[99:96] = 4'd0;

endmodule
