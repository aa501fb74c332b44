// Self-checking top-level testbench of the tick fan-out and conflation engine
`timescale 1ns/1ps

module tfe_engine_tb;
  import tfe_pkg::*;

  // Sizes
  localparam int PARTS = PARTITIONS;
  localparam int CLIENT_KEYS = PARTS * CLIENTS;
  localparam int KEYS = CLIENT_KEYS * INSTRUMENTS;
  localparam int SERIAL_W = 18;
  localparam int MAX_TICKS = 1 << SERIAL_W;
  localparam int LIST_DEPTH = 256;
  localparam int NONE = 32'h7fff_ffff;
  localparam int STASH_ENTRIES = 8;

  // Scoreboard timing
  // A tick's subscription read (P2) comes at most 10 edges after the beat is taken, so the
  // bench decides who it notifies 11 edges later.
  localparam int EVAL_DELAY = 11;

  // Updates that may still leave for a client after its first cycle with client_ready low
  localparam int STOP_LIMIT = 5;

  // Edges after a reset pin falls before the ports follow it: feed_ready and apb_pready from
  // the third, egress_valid from the fourth, and both core ports from the first in test mode
  localparam int FEED_RESET_LAG = 3;
  localparam int EGRESS_RESET_LAG = 4;
  localparam int TEST_MODE_RESET_LAG = 1;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CORE_STATUS = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_BIST_CONTROL = 12'h018;
  localparam logic [11:0] REG_BIST_FAIL_TOP = 12'h01C;
  localparam logic [11:0] REG_BIST_FAIL_PART = 12'h020;
  localparam logic [11:0] REG_FEED_COUNT = 12'h040;
  localparam logic [11:0] REG_MISS_COUNT = 12'h044;
  localparam logic [11:0] REG_TYPE_DROP_COUNT = 12'h048;
  localparam logic [11:0] REG_ECC_DROP_COUNT = 12'h04C;
  localparam logic [11:0] REG_ECC_CORRECTED_COUNT = 12'h050;
  localparam logic [11:0] REG_OVERFLOW_COUNT = 12'h060;
  localparam logic [11:0] REG_DIR_WRITE = 12'h100;
  localparam logic [11:0] REG_DIR_SELECT = 12'h104;
  localparam logic [11:0] REG_DIR_READ = 12'h108;
  localparam logic [11:0] REG_DIR_CHECK = 12'h10C;
  localparam logic [11:0] REG_DIR_ECC_INVERT = 12'h110;
  localparam logic [11:0] REG_STASH = 12'h180;
  localparam logic [11:0] REG_HASH0_ROW = 12'h200;
  localparam logic [11:0] REG_HASH1_ROW = 12'h240;
  localparam logic [11:0] REG_SUB_ACCESS = 12'h300;
  localparam logic [11:0] REG_SUB_RESULT = 12'h304;
  localparam logic [11:0] REG_FLUSH_BUSY = 12'h308;
  localparam logic [31:0] ID_VALUE = 32'h5446_4531;

  localparam int OP_SUBSCRIBE = 0;
  localparam int OP_UNSUBSCRIBE = 1;
  localparam int OP_QUERY = 2;
  localparam int OP_FLUSH = 3;

  localparam logic [7:0] TYPE_OTHER = 8'h58;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic feed_valid = 1'b0;
  logic feed_ready;
  logic [FEED_W-1:0] feed_data = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [PARTS-1:0] egress_valid;
  logic [PARTS-1:0] egress_ready = '1;
  logic [PARTS*UPDATE_W-1:0] egress_data;
  logic [PARTS*CLIENTS-1:0] client_ready = '1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  tfe_engine dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .feed_valid   (feed_valid),
    .feed_ready   (feed_ready),
    .feed_data    (feed_data),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .egress_valid (egress_valid),
    .egress_ready (egress_ready),
    .egress_data  (egress_data),
    .client_ready (client_ready),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Clocks
  real period_ns = 0.943;
  real apb_period_ns = 10.0;
  longint cycle = 0;

  initial begin : core_clock
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The APB clock starts at an odd offset so that its edges walk across the core clock.
  initial begin : apb_clock
    #3.217;
    forever begin
      #(apb_period_ns / 2.0) apb_clk = 1'b1;
      #(apb_period_ns / 2.0) apb_clk = 1'b0;
    end
  end

  // Errors and the verdict
  int errors = 0;
  string first_error = "";
  string test_name = "workload";

  function automatic void error(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 20)
      $display("ERROR %0t ps cycle %0d: %s", $time, cycle, message);
    if (errors >= 50) begin
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors != 0)
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // Watchdog
  real watchdog_ns = 400000.0;

  initial begin : watchdog
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #1;
    #(watchdog_ns);
    $display("BENCH FAIL %s: watchdog after %0.0f ns, %0d errors, first: %s", test_name, watchdog_ns, errors,
             first_error);
    $finish;
  end

  // ---------------------------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------------------------
  // The pins are driven from an always block only, so that the engine samples them without a
  // race. Tasks post one request at a time and wait for its end.
  // The longest access in any run waits about 2 us for the core, so one still open after 8 us is a
  // hang. Every later access would wait behind it, so the run ends there.
  real apb_timeout_ns = 8000.0;
  real apb_start_ns = 0.0;
  longint apb_accesses = 0;
  bit apb_request = 1'b0;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  bit apb_done = 1'b0;
  logic [31:0] apb_done_data = '0;
  bit apb_done_error = 1'b0;
  bit apb_done_aborted = 1'b0;
  int apb_phase = 0;
  int apb_wait_states = 0;
  int apb_done_wait_states = 0;
  bit apb_probe = 1'b0;
  int apb_reset_edges = 0;

  always @(posedge apb_clk) begin : apb_master
    if (!apb_rst_n)
      apb_reset_edges++;
    else
      apb_reset_edges = 0;
    if (apb_reset_edges > FEED_RESET_LAG && apb_pready && apb_psel && apb_penable)
      error("apb_pready high during APB reset");
    case (apb_phase)
      1: begin
        apb_penable <= 1'b1;
        apb_phase = 2;
        apb_start_ns = $realtime;
        apb_wait_states = 0;
      end
      2: begin
        if (!apb_rst_n) begin
          apb_done_aborted = 1'b1;
          apb_done_error = 1'b1;
          apb_done = 1'b1;
          apb_phase = 0;
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
        end else if (apb_pready) begin
          apb_done_data = apb_prdata;
          apb_done_error = apb_pslverr;
          apb_done_aborted = 1'b0;
          apb_done_wait_states = apb_wait_states;
          apb_done = 1'b1;
          apb_phase = 0;
          apb_accesses++;
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
        end else begin
          apb_wait_states++;
          if ($realtime - apb_start_ns > apb_timeout_ns) begin
            error($sformatf("APB access to 0x%03h never completed", apb_request_address));
            finish_run();
          end
        end
      end
      default: begin
        if (apb_request && !apb_done) begin
          apb_psel <= 1'b1;
          apb_penable <= 1'b0;
          apb_pwrite <= apb_request_write;
          apb_paddr <= apb_request_address;
          apb_pwdata <= apb_request_data;
          apb_phase = 1;
        end else if (apb_probe) begin
          // a read of ID offered while the APB side is in reset
          apb_psel <= 1'b1;
          apb_penable <= apb_psel;
          apb_pwrite <= 1'b0;
          apb_paddr <= REG_ID;
        end else begin
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
        end
      end
    endcase
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit slave_error, output bit aborted);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = write_data;
    apb_done = 1'b0;
    apb_request = 1'b1;
    wait (apb_done);
    apb_request = 1'b0;
    read_data = apb_done_data;
    slave_error = apb_done_error;
    aborted = apb_done_aborted;
    apb_done = 1'b0;
  endtask

  // Host operations run in one server process, so that every APB sequence exists once in the
  // compiled bench; the tasks that tests call only post a request and wait.
  typedef enum int {HOST_WRITE_RAW, HOST_READ_RAW, HOST_WRITE, HOST_READ, HOST_EXPECT, HOST_WRITE_REFUSED,
                    HOST_READ_REFUSED, HOST_SUB, HOST_QUERY, HOST_FLUSH} host_op_t;
  bit host_request = 1'b0;
  host_op_t host_op = HOST_READ;
  logic [11:0] host_address = '0;
  logic [31:0] host_data = '0;
  string host_what = "";
  int host_partition = 0;
  int host_client = 0;
  int host_index = 0;
  int host_sub_op = 0;
  logic [31:0] host_result = '0;
  bit host_error = 1'b0;
  int host_wait_states = 0;

  task automatic host_call(host_op_t op, logic [11:0] address, logic [31:0] data, string what);
    host_op = op;
    host_address = address;
    host_data = data;
    host_what = what;
    host_request = 1'b1;
    wait (!host_request);
  endtask

  task automatic apb_write_raw(input logic [11:0] address, input logic [31:0] data, output bit slave_error);
    host_call(HOST_WRITE_RAW, address, data, "");
    slave_error = host_error;
  endtask

  task automatic apb_read_raw(input logic [11:0] address, output logic [31:0] data, output bit slave_error);
    host_call(HOST_READ_RAW, address, 32'h0, "");
    data = host_result;
    slave_error = host_error;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    host_call(HOST_WRITE, address, data, "");
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    host_call(HOST_READ, address, 32'h0, "");
    data = host_result;
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    host_call(HOST_EXPECT, address, expected, what);
  endtask

  task automatic expect_pslverr_write(input logic [11:0] address, input logic [31:0] data, input string what);
    host_call(HOST_WRITE_REFUSED, address, data, what);
  endtask

  task automatic expect_pslverr_read(input logic [11:0] address, input string what);
    host_call(HOST_READ_REFUSED, address, 32'h0, what);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Directory model
  // ---------------------------------------------------------------------------------------------
  logic [15:0] hash_rows [2][11];
  int dir_code [2][INSTRUMENTS];
  int dir_index [2][INSTRUMENTS];
  byte dir_ecc [2][INSTRUMENTS];
  bit stash_valid [STASH_ENTRIES];
  int stash_code [STASH_ENTRIES];
  int stash_index [STASH_ENTRIES];
  int index_of_code [int];
  int code_of_index [INSTRUMENTS];
  bit code_used [65536];
  bit index_used [INSTRUMENTS];

  function automatic logic [15:0] reset_hash_row(int way, int i);
    logic [15:0] row;
    if (way == 0)
      row = 16'(1 << i) | ((i < 5) ? 16'(1 << (11 + i)) : 16'h0);
    else
      row = 16'(1 << (10 - i)) | 16'(1 << (11 + (i % 5)));
    return row;
  endfunction

  function automatic logic [10:0] hash_of(int way, logic [15:0] code);
    logic [10:0] row;
    for (int i = 0; i < 11; i++)
      row[i] = ^(code & hash_rows[way][i]);
    return row;
  endfunction

  function automatic void dir_model_clear_ways();
    for (int w = 0; w < 2; w++)
      for (int r = 0; r < INSTRUMENTS; r++) begin
        dir_code[w][r] = -1;
        dir_index[w][r] = 0;
        dir_ecc[w][r] = 0;
      end
    index_of_code.delete();
    for (int i = 0; i < STASH_ENTRIES; i++)
      if (stash_valid[i])
        index_of_code[stash_code[i]] = stash_index[i];
  endfunction

  function automatic void dir_model_reset();
    for (int w = 0; w < 2; w++)
      for (int i = 0; i < 11; i++)
        hash_rows[w][i] = reset_hash_row(w, i);
    for (int i = 0; i < STASH_ENTRIES; i++) begin
      stash_valid[i] = 1'b0;
      stash_code[i] = 0;
      stash_index[i] = 0;
    end
    dir_model_clear_ways();
  endfunction

  // Lookup as the interface orders it: type, hit, uncorrectable, miss
  typedef enum int {OUTCOME_HIT, OUTCOME_TYPE, OUTCOME_ECC, OUTCOME_MISS} outcome_t;

  function automatic outcome_t lookup(logic [15:0] code, logic [7:0] kind, output int index, output int corrected);
    int rows [2];
    bit uncorrectable;
    index = -1;
    corrected = 0;
    uncorrectable = 1'b0;
    rows[0] = hash_of(0, code);
    rows[1] = hash_of(1, code);
    for (int w = 0; w < 2; w++) begin
      if (dir_ecc[w][rows[w]] == 1)
        corrected++;
      if (dir_ecc[w][rows[w]] == 2)
        uncorrectable = 1'b1;
    end
    if (kind != TYPE_UPDATE && kind != TYPE_IMAGE)
      return OUTCOME_TYPE;
    for (int w = 0; w < 2; w++)
      if (index < 0 && dir_ecc[w][rows[w]] != 2 && dir_code[w][rows[w]] == int'(code))
        index = dir_index[w][rows[w]];
    for (int i = 0; i < STASH_ENTRIES; i++)
      if (index < 0 && stash_valid[i] && stash_code[i] == int'(code))
        index = stash_index[i];
    if (index >= 0)
      return OUTCOME_HIT;
    if (uncorrectable)
      return OUTCOME_ECC;
    return OUTCOME_MISS;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------------------------
  // Every tick payload is random and names its own serial number in bits [17:0], masked by bits
  // [35:18], so an update says which tick it carries while every payload bit toggles. Per client
  // and instrument the bench keeps the subscription state, the ticks that did or may have
  // notified, and the last tick delivered.

  // Ticks
  logic [15:0] tick_code [MAX_TICKS];
  logic [7:0] tick_kind [MAX_TICKS];
  logic [63:0] tick_payload [MAX_TICKS];
  int tick_index [MAX_TICKS];
  int tick_next_same [MAX_TICKS];
  longint tick_cycle [MAX_TICKS];
  int next_serial = 0;
  int latest_on_index [INSTRUMENTS];
  int eval_queue [$];

  // Loop bounds set at run time, which keeps the compiler from unrolling the scoreboard loops
  int parts_run = 0;
  int clients_run = 0;
  bit evaluate_now = 1'b0;

  // Per client and instrument
  byte sub_state [KEYS];
  int sub_changed_serial [KEYS];
  longint sub_changed_cycle [KEYS];
  int last_delivered [KEYS];
  int possible_first [KEYS];
  int possible_last [KEYS];
  int definite_last [KEYS];
  int pending_since [KEYS];
  bit pending_exact [KEYS];

  // Per client
  int list_count [CLIENT_KEYS];
  int list_appends [CLIENT_KEYS];
  int expected_sequence [CLIENT_KEYS];
  int last_append_delivered [CLIENT_KEYS];
  int ready_low_cycles [CLIENT_KEYS];
  int stopped_updates [CLIENT_KEYS];
  int delivered_count [CLIENT_KEYS];
  int outstanding = 0;

  // Per partition
  int partition_updates [PARTS];
  longint partition_last_update [PARTS];
  longint update_cycles [PARTS][$];
  bit record_updates = 1'b0;

  // Expected counters
  longint expected_feed_count = 0;
  longint expected_miss_count = 0;
  longint expected_type_drop_count = 0;
  longint expected_ecc_drop_count = 0;
  longint expected_ecc_corrected_count = 0;
  longint expected_overflow [PARTS];

  // A frozen scoreboard takes no beats or updates: before the first reset has acted, and
  // between the edges of a core reset
  bit scoreboard_frozen = 1'b1;
  longint updates_total = 0;
  longint updates_frozen = 0;

  function automatic int key_of(int partition, int client, int index);
    return ((partition * CLIENTS) + client) * INSTRUMENTS + index;
  endfunction

  function automatic void scoreboard_clear_lists();
    for (int k = 0; k < KEYS; k++) begin
      possible_first[k] = NONE;
      possible_last[k] = -1;
      definite_last[k] = -1;
      pending_since[k] = -1;
      pending_exact[k] = 1'b0;
    end
    for (int pc = 0; pc < CLIENT_KEYS; pc++) begin
      list_count[pc] = 0;
      list_appends[pc] = 0;
      expected_sequence[pc] = 0;
      last_append_delivered[pc] = -1;
      stopped_updates[pc] = 0;
    end
    outstanding = 0;
    eval_queue.delete();
  endfunction

  function automatic void scoreboard_clear_subscriptions();
    for (int k = 0; k < KEYS; k++) begin
      sub_state[k] = 0;
      sub_changed_serial[k] = next_serial;
      sub_changed_cycle[k] = cycle;
    end
  endfunction

  function automatic void counters_clear();
    expected_feed_count = 0;
    expected_miss_count = 0;
    expected_type_drop_count = 0;
    expected_ecc_drop_count = 0;
    expected_ecc_corrected_count = 0;
    for (int p = 0; p < PARTS; p++)
      expected_overflow[p] = 0;
  endfunction

  function automatic void scoreboard_init();
    for (int k = 0; k < KEYS; k++)
      last_delivered[k] = -1;
    for (int i = 0; i < INSTRUMENTS; i++)
      latest_on_index[i] = -1;
    for (int pc = 0; pc < CLIENT_KEYS; pc++) begin
      ready_low_cycles[pc] = 0;
      delivered_count[pc] = 0;
    end
    scoreboard_clear_subscriptions();
    scoreboard_clear_lists();
    counters_clear();
    dir_model_reset();
  endfunction

  // Notification of one tick, decided once its subscription reads are done
  function automatic void evaluate_tick(int serial);
    int index;
    longint taken;
    index = tick_index[serial];
    taken = tick_cycle[serial];
    for (int p = 0; p < parts_run; p++)
      for (int c = 0; c < clients_run; c++) begin
        int k;
        int pc;
        bit ambiguous;
        k = key_of(p, c, index);
        pc = p * CLIENTS + c;
        ambiguous = (sub_state[k] == 2) || (sub_changed_cycle[k] >= taken - 1);
        if (sub_state[k] == 0 && !ambiguous)
          continue;
        if (ambiguous) begin
          if (possible_first[k] == NONE)
            possible_first[k] = serial;
          possible_last[k] = serial;
          if (pending_since[k] < 0) begin
            pending_since[k] = serial;
            pending_exact[k] = 1'b0;
          end
          continue;
        end
        if (definite_last[k] <= last_delivered[k]) begin
          // a full list refuses the append and leaves the bit clear
          if (pending_since[k] < 0 && list_count[pc] >= LIST_DEPTH) begin
            expected_overflow[p]++;
            continue;
          end
          list_count[pc]++;
          list_appends[pc]++;
          outstanding++;
        end
        definite_last[k] = serial;
        possible_last[k] = serial;
        if (possible_first[k] == NONE)
          possible_first[k] = serial;
        if (pending_since[k] < 0) begin
          pending_since[k] = serial;
          pending_exact[k] = 1'b1;
        end
      end
  endfunction

  function automatic void evaluate_due(int delay);
    while (eval_queue.size() != 0) begin
      int serial;
      serial = eval_queue[0];
      if (tick_cycle[serial] + delay > cycle)
        break;
      void'(eval_queue.pop_front());
      evaluate_tick(serial);
    end
  endfunction

  // A beat taken by the engine
  function automatic void beat_taken(int serial);
    int index;
    int corrected;
    outcome_t outcome;
    if (scoreboard_frozen)
      return;
    expected_feed_count++;
    outcome = lookup(tick_code[serial], tick_kind[serial], index, corrected);
    expected_ecc_corrected_count += corrected;
    tick_cycle[serial] = cycle;
    tick_index[serial] = -1;
    case (outcome)
      OUTCOME_TYPE: expected_type_drop_count++;
      OUTCOME_ECC: expected_ecc_drop_count++;
      OUTCOME_MISS: expected_miss_count++;
      default: begin
        tick_index[serial] = index;
        if (latest_on_index[index] >= 0)
          tick_next_same[latest_on_index[index]] = serial;
        tick_next_same[serial] = -1;
        latest_on_index[index] = serial;
        eval_queue.push_back(serial);
      end
    endcase
  endfunction

  // An update transferred at partition egress
  function automatic void update_seen(int partition, logic [UPDATE_W-1:0] word);
    int sequence_number;
    int client;
    int index;
    logic [63:0] payload;
    int serial;
    int k;
    int pc;
    bit was_outstanding;
    updates_total++;
    if (scoreboard_frozen) begin
      updates_frozen++;
      return;
    end
    sequence_number = int'(word[95:80]);
    client = int'(word[79:75]);
    index = int'(word[74:64]);
    payload = word[63:0];
    serial = int'(payload[SERIAL_W-1:0] ^ payload[2*SERIAL_W-1:SERIAL_W]);
    partition_updates[partition]++;
    partition_last_update[partition] = cycle;
    if (record_updates)
      update_cycles[partition].push_back(cycle);
    if (client >= CLIENTS) begin
      error($sformatf("partition %0d sent an update for client %0d", partition, client));
      return;
    end
    pc = partition * CLIENTS + client;
    k = key_of(partition, client, index);
    delivered_count[pc]++;
    if (sequence_number != expected_sequence[pc])
      error($sformatf("partition %0d client %0d: sequence %0d, expected %0d", partition, client, sequence_number,
                      expected_sequence[pc]));
    expected_sequence[pc] = (sequence_number + 1) & 16'hffff;
    if (ready_low_cycles[pc] >= 2) begin
      stopped_updates[pc]++;
      if (stopped_updates[pc] > STOP_LIMIT)
        error($sformatf("partition %0d client %0d: %0d updates after client_ready fell", partition, client,
                        stopped_updates[pc]));
    end
    if (serial < 0 || serial >= next_serial || tick_index[serial] != index || tick_payload[serial] != payload) begin
      error($sformatf("partition %0d client %0d index %0d: payload %016h is no tick of this instrument",
                      partition, client, index, payload));
      return;
    end
    // the tick carried must be newer than the last one delivered, and notified since
    if (serial <= last_delivered[k]) begin
      error($sformatf("partition %0d client %0d index %0d: tick %0d after tick %0d (stale or duplicate)", partition,
                      client, index, serial, last_delivered[k]));
      return;
    end
    if (possible_first[k] == NONE || possible_first[k] > serial) begin
      error($sformatf("partition %0d client %0d index %0d: update of tick %0d without a notification", partition,
                      client, index, serial));
      return;
    end
    // first-pending order within the client's list
    if (pending_since[k] >= 0) begin
      if (pending_exact[k] && pending_since[k] <= last_append_delivered[pc])
        error($sformatf("partition %0d client %0d index %0d: update out of first-pending order", partition, client,
                        index));
      if (pending_since[k] > last_append_delivered[pc])
        last_append_delivered[pc] = pending_since[k];
    end
    was_outstanding = definite_last[k] > last_delivered[k];
    last_delivered[k] = serial;
    if (possible_last[k] > serial) begin
      possible_first[k] = serial + 1;
      pending_since[k] = tick_next_same[serial];
      pending_exact[k] = (definite_last[k] > serial) && (tick_next_same[serial] >= sub_changed_serial[k]) &&
                         (tick_cycle[tick_next_same[serial]] > sub_changed_cycle[k] + 1);
    end else begin
      possible_first[k] = NONE;
      pending_since[k] = -1;
      pending_exact[k] = 1'b0;
    end
    if (was_outstanding && definite_last[k] <= serial) begin
      outstanding--;
      list_count[pc]--;
    end
  endfunction

  // A flush empties the list without output
  function automatic void scoreboard_flushed(int partition, int client);
    int pc;
    pc = partition * CLIENTS + client;
    for (int i = 0; i < INSTRUMENTS; i++) begin
      int k;
      k = key_of(partition, client, i);
      if (definite_last[k] > last_delivered[k])
        outstanding--;
      if (possible_last[k] > last_delivered[k])
        last_delivered[k] = possible_last[k];
      if (definite_last[k] > last_delivered[k])
        last_delivered[k] = definite_last[k];
      possible_first[k] = NONE;
      pending_since[k] = -1;
      pending_exact[k] = 1'b0;
    end
    list_count[pc] = 0;
  endfunction

  function automatic int outstanding_of(int partition, int client);
    return list_count[partition * CLIENTS + client];
  endfunction

  task automatic scoreboard_final(string where);
    evaluate_now = 1'b1;
    repeat (2) @(posedge clk);
    evaluate_now = 1'b0;
    scoreboard_check(where);
  endtask

  function automatic void scoreboard_check(string where);
    int missing;
    missing = 0;
    for (int k = 0; k < KEYS; k++)
      if (definite_last[k] > last_delivered[k]) begin
        missing++;
        if (missing <= 8)
          error($sformatf("%s: partition %0d client %0d index %0d never received tick %0d (last %0d)", where,
                          k / (CLIENTS * INSTRUMENTS), (k / INSTRUMENTS) % CLIENTS, k % INSTRUMENTS,
                          definite_last[k], last_delivered[k]));
      end
    if (missing != 0)
      error($sformatf("%s: %0d instruments never delivered", where, missing));
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Feed driver, egress monitors and port checks
  // ---------------------------------------------------------------------------------------------
  int feed_queue [$];
  bit feed_presenting = 1'b0;
  int feed_current = -1;
  bit feed_taken_last = 1'b0;
  longint feed_first_taken = -1;
  longint feed_last_taken = -1;
  longint feed_taken_total = 0;
  bit feed_hold = 1'b0;

  bit enable_model = 1'b0;
  longint enable_off_cycle = 0;
  bit feed_forbidden = 1'b0;
  longint rst_low_cycles = 0;
  int feed_lag = FEED_RESET_LAG;
  int egress_lag = EGRESS_RESET_LAG;

  logic [PARTS*CLIENTS-1:0] client_ready_want = '1;
  logic [PARTS-1:0] egress_ready_want = '1;
  int client_ready_drop_percent = 0;
  int egress_ready_drop_percent = 0;
  bit [PARTS-1:0] egress_waiting = '0;
  logic [UPDATE_W-1:0] egress_held [PARTS];

  function automatic logic [FEED_W-1:0] beat_data(int serial);
    logic [FEED_W-1:0] data;
    data[7:0] = tick_kind[serial];
    data[15:8] = 8'($urandom);
    data[31:16] = tick_code[serial];
    data[63:32] = $urandom;
    data[127:64] = tick_payload[serial];
    for (int i = 0; i < 4; i++)
      data[128 + 32 * i +: 32] = $urandom;
    return data;
  endfunction

  always @(posedge clk) begin : bench_edge
    cycle++;

    // reset tracking
    if (!rst_n)
      rst_low_cycles++;
    else
      rst_low_cycles = 0;
    feed_lag = test_mode ? TEST_MODE_RESET_LAG : FEED_RESET_LAG;
    egress_lag = test_mode ? TEST_MODE_RESET_LAG : EGRESS_RESET_LAG;

    // feed handshake
    if (feed_valid && feed_ready) begin
      if (feed_taken_last)
        error("feed beat taken in the cycle after a taken beat");
      if (feed_forbidden || (!enable_model && cycle > enable_off_cycle + FEED_RESET_LAG) ||
          rst_low_cycles > feed_lag)
        error("feed beat taken while the engine may not take one");
      beat_taken(feed_current);
      feed_taken_total++;
      if (feed_first_taken < 0)
        feed_first_taken = cycle;
      feed_last_taken = cycle;
      feed_presenting = 1'b0;
      feed_taken_last = 1'b1;
    end else begin
      if (feed_ready && feed_taken_last)
        error("feed_ready high in the cycle after a taken beat");
      if (feed_ready && (feed_forbidden || (!enable_model && cycle > enable_off_cycle + FEED_RESET_LAG) ||
          rst_low_cycles > feed_lag))
        error("feed_ready high while the engine is disabled, in reset or in BIST");
      feed_taken_last = 1'b0;
    end

    // scoreboard notifications; an update no sooner than 8 edges after its beat settles its own
    evaluate_due((evaluate_now || egress_valid != 0) ? 8 : EVAL_DELAY);
    if (evaluate_now)
      evaluate_due(0);

    // egress
    for (int p = 0; p < parts_run; p++) begin
      logic [UPDATE_W-1:0] word;
      word = egress_data[p * UPDATE_W +: UPDATE_W];
      if (rst_low_cycles > egress_lag && egress_valid[p])
        error($sformatf("egress_valid[%0d] high during core reset", p));
      if (egress_waiting[p] && rst_n && rst_low_cycles == 0) begin
        if (!egress_valid[p])
          error($sformatf("egress %0d withdrew an offered update", p));
        else if (word != egress_held[p])
          error($sformatf("egress %0d changed an offered update", p));
      end
      if (egress_valid[p] && egress_ready[p])
        update_seen(p, word);
      egress_waiting[p] = egress_valid[p] && !egress_ready[p];
      egress_held[p] = word;
    end

    // client_ready history, for the stop limit
    for (int pc = 0; pc < CLIENT_KEYS; pc++) begin
      if (client_ready[pc]) begin
        ready_low_cycles[pc] = 0;
        stopped_updates[pc] = 0;
      end else begin
        ready_low_cycles[pc]++;
      end
    end

    // drive the next beat
    if (!feed_presenting) begin
      if (feed_queue.size() != 0 && !feed_hold) begin
        feed_current = feed_queue.pop_front();
        feed_data <= beat_data(feed_current);
        feed_valid <= 1'b1;
        feed_presenting = 1'b1;
      end else begin
        feed_valid <= 1'b0;
      end
    end

    // drive the ready inputs
    begin
      logic [PARTS*CLIENTS-1:0] clients;
      logic [PARTS-1:0] egress;
      clients = client_ready_want;
      if (client_ready_drop_percent != 0)
        for (int pc = 0; pc < CLIENT_KEYS; pc++)
          if (($urandom % 100) < client_ready_drop_percent)
            clients[pc] = 1'b0;
      egress = egress_ready_want;
      if (egress_ready_drop_percent != 0)
        for (int p = 0; p < PARTS; p++)
          if (($urandom % 100) < egress_ready_drop_percent)
            egress[p] = 1'b0;
      client_ready <= clients;
      egress_ready <= egress;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------------------------
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int feed_push(logic [15:0] code, logic [7:0] kind);
    int serial;
    logic [63:0] payload;
    serial = next_serial;
    next_serial++;
    if (next_serial >= MAX_TICKS)
      error("tick table full");
    payload = {$urandom, $urandom};
    payload[SERIAL_W-1:0] = payload[2*SERIAL_W-1:SERIAL_W] ^ SERIAL_W'(serial);
    tick_code[serial] = code;
    tick_kind[serial] = kind;
    tick_payload[serial] = payload;
    tick_index[serial] = -1;
    tick_next_same[serial] = -1;
    tick_cycle[serial] = 0;
    feed_queue.push_back(serial);
    return serial;
  endfunction

  function automatic void tick_index_push(int index, logic [7:0] kind);
    int code;
    code = code_of_index[index];
    if (code < 0)
      error($sformatf("no code for index %0d", index));
    void'(feed_push(16'(code), kind));
  endfunction

  // A stall gives up after a fixed time without progress, so that a hung engine fails in seconds
  localparam int STALL_LIMIT = 5000;

  task automatic feed_drain(int limit = 200000);
    int waited;
    int idle;
    longint taken;
    waited = 0;
    idle = 0;
    taken = feed_taken_total;
    while (feed_queue.size() != 0 || feed_presenting) begin
      @(posedge clk);
      waited++;
      idle = (feed_taken_total == taken) ? idle + 1 : 0;
      taken = feed_taken_total;
      if (waited > limit || idle > STALL_LIMIT) begin
        error($sformatf("feed never took %0d queued beats", feed_queue.size()));
        feed_queue.delete();
        break;
      end
    end
  endtask

  // Wait until every client whose ready bit is wanted has nothing outstanding, then for quiet
  task automatic wait_drained(string where, int limit = 100000);
    int waited;
    int idle;
    int busy;
    longint progress;
    waited = 0;
    idle = 0;
    progress = feed_taken_total + updates_total;
    forever begin
      @(posedge clk);
      busy = eval_queue.size();
      for (int pc = 0; pc < CLIENT_KEYS; pc++)
        if (client_ready_want[pc])
          busy += list_count[pc];
      if (busy == 0 && feed_queue.size() == 0 && !feed_presenting)
        break;
      waited++;
      idle = (feed_taken_total + updates_total == progress) ? idle + 1 : 0;
      progress = feed_taken_total + updates_total;
      if (waited > limit || idle > STALL_LIMIT) begin
        error($sformatf("%s: drain never finished, %0d entries outstanding", where, busy));
        break;
      end
    end
    wait_cycles(40);
  endtask

  function automatic int pick_code();
    int code;
    int guard;
    guard = 0;
    do begin
      code = $urandom & 16'hffff;
      guard++;
    end while ((code_used[code] || dir_code[0][hash_of(0, 16'(code))] >= 0) && guard < 100000);
    code_used[code] = 1'b1;
    return code;
  endfunction

  // Bank index[1:0] and LVS half index[2] may be fixed
  function automatic int pick_index(int bank, int half = -1);
    int index;
    int guard;
    guard = 0;
    do begin
      index = $urandom % INSTRUMENTS;
      if (bank >= 0)
        index = (index & ~3) | bank;
      if (half >= 0)
        index = (index & ~4) | (4 * half);
      guard++;
    end while (index_used[index] && guard < 100000);
    index_used[index] = 1'b1;
    return index;
  endfunction

  task automatic dir_write(int way, int code, int index, bit valid);
    reg_write(REG_DIR_WRITE, {3'b0, 1'(way), valid, 16'(code), 11'(index)});
  endtask

  // Host placement for small sets: way 0, then way 1, then the stash
  task automatic dir_load(int code, int index);
    int rows [2];
    int placed;
    rows[0] = hash_of(0, 16'(code));
    rows[1] = hash_of(1, 16'(code));
    placed = -1;
    for (int w = 0; w < 2; w++)
      if (placed < 0 && dir_code[w][rows[w]] < 0)
        placed = w;
    if (placed >= 0) begin
      dir_write(placed, code, index, 1'b1);
      dir_code[placed][rows[placed]] = code;
      dir_index[placed][rows[placed]] = index;
      dir_ecc[placed][rows[placed]] = 0;
    end else begin
      for (int i = 0; i < STASH_ENTRIES; i++)
        if (placed < 0 && !stash_valid[i]) begin
          placed = 2 + i;
          reg_write(REG_STASH + 12'(4 * i), {4'b0, 1'b1, 16'(code), 11'(index)});
          stash_valid[i] = 1'b1;
          stash_code[i] = code;
          stash_index[i] = index;
        end
      if (placed < 0)
        error($sformatf("no place for code %04h", code));
    end
    index_of_code[code] = index;
    code_of_index[index] = code;
  endtask

  // Load count new instruments, optionally in one bank and half; returns their indexes
  task automatic load_instruments(int count, int bank, ref int indexes [$], input int half = -1);
    for (int n = 0; n < count; n++) begin
      int code;
      int index;
      code = pick_code();
      index = pick_index(bank, half);
      dir_load(code, index);
      indexes.push_back(index);
    end
  endtask

  task automatic sub_access(int partition, int client, int index, int op, output bit slave_error);
    host_partition = partition;
    host_client = client;
    host_index = index;
    host_sub_op = op;
    host_call(HOST_SUB, REG_SUB_ACCESS, 32'h0, "");
    slave_error = host_error;
  endtask

  task automatic subscribe(int partition, int client, int index);
    bit slave_error;
    sub_access(partition, client, index, OP_SUBSCRIBE, slave_error);
    if (slave_error)
      error($sformatf("subscribe %0d/%0d/%0d refused", partition, client, index));
  endtask

  task automatic unsubscribe(int partition, int client, int index);
    bit slave_error;
    sub_access(partition, client, index, OP_UNSUBSCRIBE, slave_error);
    if (slave_error)
      error($sformatf("unsubscribe %0d/%0d/%0d refused", partition, client, index));
  endtask

  task automatic query_expect(int partition, int client, int index, bit subscribed, bit pending, string where);
    host_partition = partition;
    host_client = client;
    host_index = index;
    host_call(HOST_QUERY, REG_SUB_ACCESS, {30'b0, pending, subscribed}, where);
  endtask

  task automatic flush(int partition, int client, string where);
    host_partition = partition;
    host_client = client;
    host_call(HOST_FLUSH, REG_SUB_ACCESS, 32'h0, where);
  endtask

  task automatic host_execute();
    logic [31:0] data;
    bit slave_error;
    bit aborted;
    bit is_write;
    logic [11:0] address;
    logic [31:0] write_data;
    int k;
    byte previous_state;
    bit changes;
    address = host_address;
    write_data = host_data;
    is_write = host_op inside {HOST_WRITE_RAW, HOST_WRITE, HOST_WRITE_REFUSED, HOST_SUB, HOST_QUERY, HOST_FLUSH};
    changes = 1'b0;
    k = 0;
    if (host_op == HOST_QUERY || host_op == HOST_FLUSH)
      host_sub_op = (host_op == HOST_QUERY) ? OP_QUERY : OP_FLUSH;
    if (host_op inside {HOST_SUB, HOST_QUERY, HOST_FLUSH}) begin
      write_data = {6'b0, 2'(host_sub_op), 5'b0, 3'(host_partition), 5'(host_client), 11'(host_index)};
      changes = (host_sub_op == OP_SUBSCRIBE || host_sub_op == OP_UNSUBSCRIBE) && host_client < CLIENTS;
    end
    if (changes) begin
      k = key_of(host_partition, host_client, host_index);
      previous_state = sub_state[k];
      sub_state[k] = 2;
      sub_changed_cycle[k] = cycle;
      sub_changed_serial[k] = next_serial;
    end
    apb_access(is_write, address, write_data, data, slave_error, aborted);
    host_result = data;
    host_error = slave_error || aborted;
    host_wait_states = apb_done_wait_states;
    if (changes) begin
      if (host_error)
        sub_state[k] = previous_state;
      else
        sub_state[k] = (host_sub_op == OP_SUBSCRIBE) ? 1 : 0;
      sub_changed_cycle[k] = cycle;
      sub_changed_serial[k] = next_serial;
    end
    case (host_op)
      HOST_WRITE, HOST_READ:
        if (host_error)
          error($sformatf("%s of 0x%03h completed with pslverr", is_write ? "write" : "read", address));
      HOST_EXPECT:
        if (host_error)
          error($sformatf("%s: read of 0x%03h completed with pslverr", host_what, address));
        else if (data !== host_data)
          error($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", host_what, address, data, host_data));
      HOST_WRITE_REFUSED, HOST_READ_REFUSED:
        if (!host_error)
          error($sformatf("%s: access to 0x%03h completed without pslverr", host_what, address));
      HOST_QUERY: begin
        if (host_error)
          error($sformatf("%s: query %0d/%0d/%0d refused", host_what, host_partition, host_client, host_index));
        apb_access(1'b0, REG_SUB_RESULT, 32'h0, data, slave_error, aborted);
        if (slave_error || aborted)
          error("read of SUB_RESULT refused");
        else if (data[1:0] !== host_data[1:0])
          error($sformatf("%s: query %0d/%0d/%0d gives subscribed %0d pending %0d, expected %0d %0d", host_what,
                          host_partition, host_client, host_index, data[0], data[1], host_data[0], host_data[1]));
      end
      HOST_FLUSH: begin
        int polls;
        if (host_error)
          error($sformatf("%s: flush %0d/%0d refused", host_what, host_partition, host_client));
        polls = 0;
        do begin
          apb_access(1'b0, REG_FLUSH_BUSY, 32'h0, data, slave_error, aborted);
          polls++;
        end while (data[host_partition] && polls < 200);
        if (data[host_partition])
          error($sformatf("%s: flush of %0d/%0d never ended", host_what, host_partition, host_client));
        scoreboard_flushed(host_partition, host_client);
      end
      default: ;
    endcase
  endtask

  initial begin : host_server
    forever begin
      wait (host_request);
      host_execute();
      host_request = 1'b0;
    end
  end

  task automatic set_enable(bit value);
    if (value)
      enable_model = 1'b1;
    reg_write(REG_CONTROL, {31'b0, value});
    if (!value) begin
      enable_model = 1'b0;
      enable_off_cycle = cycle;
    end
  endtask

  task automatic set_client_ready(int partition, int client, bit value);
    client_ready_want[partition * CLIENTS + client] = value;
  endtask

  task automatic set_partition_ready(int partition, bit value);
    for (int c = 0; c < CLIENTS; c++)
      client_ready_want[partition * CLIENTS + c] = value;
  endtask

  // Initialization takes 2,048 cycles, so the limit is in core cycles
  task automatic wait_core_ready(string where, int limit = 6000);
    logic [31:0] status;
    longint start;
    start = cycle;
    do
      reg_read(REG_CORE_STATUS, status);
    while (!status[0] && cycle < start + limit);
    if (!status[0])
      error($sformatf("%s: core never became ready", where));
  endtask

  task automatic check_counters(string where);
    logic [11:0] addresses [13];
    longint values [13];
    addresses[0] = REG_FEED_COUNT;
    values[0] = expected_feed_count;
    addresses[1] = REG_MISS_COUNT;
    values[1] = expected_miss_count;
    addresses[2] = REG_TYPE_DROP_COUNT;
    values[2] = expected_type_drop_count;
    addresses[3] = REG_ECC_DROP_COUNT;
    values[3] = expected_ecc_drop_count;
    addresses[4] = REG_ECC_CORRECTED_COUNT;
    values[4] = expected_ecc_corrected_count;
    for (int p = 0; p < PARTS; p++) begin
      addresses[5 + p] = REG_OVERFLOW_COUNT + 12'(4 * p);
      values[5 + p] = expected_overflow[p];
    end
    for (int n = 0; n < 13; n++)
      reg_expect(addresses[n], 32'(values[n]), {where, ": counter"});
  endtask

  // The design's flops start unknown, and its assertions could judge that state before the reset arrives
  // through the synchronizers. They are held off from time zero until the power-up reset has acted.
  initial begin : assertion_hold
    $assertoff;
  end

  // Power-up: both resets, then wait for initialization
  task automatic power_up();
    scoreboard_init();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    wait_cycles(20);
    $asserton;
    rst_n = 1'b1;
    scoreboard_frozen = 1'b0;
    #7.3;
    apb_rst_n = 1'b1;
    wait_core_ready("power-up");
    reg_expect(REG_ID, ID_VALUE, "ID");
  endtask

  `include "tfe_engine_tests.svh"

  // ---------------------------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------------------------
  initial begin : main
    int seed;
    parts_run = PARTS;
    clients_run = CLIENTS;
    for (int i = 0; i < INSTRUMENTS; i++)
      code_of_index[i] = -1;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("tfe_engine_tb: test %s, CLIENTS %0d, core period %0.3f ns", test_name, CLIENTS, period_ns);
    case (test_name)
      "smoke": test_smoke();
      "workload": test_workload();
      "bist": test_bist();
      "bist_stalled": test_bist_stalled();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "drain_peak": test_drain_peak();
      "egress_stall": test_egress_stall();
      "ord_burst": test_ord_burst();
      "churn": test_churn();
      "hot_bank": test_hot_bank();
      "directory": test_directory();
      "config_races": test_config_races();
      "query_hot_bank": test_query_hot_bank();
      "bist_fault": test_bist_fault();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    $display("tfe_engine_tb: %0d cycles, %0d APB accesses at %0.1f ns, %0d beats taken, %0d updates", cycle,
             apb_accesses, apb_period_ns, feed_taken_total, updates_total);
    finish_run();
  end

endmodule
