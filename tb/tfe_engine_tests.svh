// Test sequences of tfe_engine_tb, included inside the module

  // ---------------------------------------------------------------------------------------------
  // Shared steps
  // ---------------------------------------------------------------------------------------------
  int base_indexes [$];

  localparam logic [31:0] HSIAO_MASK [7] = '{32'h0139_2CB7, 32'h124A_555B, 32'h2494_9A6D, 32'h48E0_E38E,
                                             32'h8F07_03F0, 32'hF007_FC00, 32'hFFF8_0000};

  function automatic logic [6:0] hsiao_check(logic [31:0] data);
    logic [6:0] check;
    for (int j = 0; j < 7; j++)
      check[j] = ^(data & HSIAO_MASK[j]);
    return check;
  endfunction

  // Runs and setup phases whose subject is not the host interface set the APB clock to 1.25 ns, because
  // at 10 ns their hundreds of subscription accesses would take most of the bench's time.
  // +host_at_spec keeps 10 ns, as the power analysis needs.
  task automatic fast_host(bit fast);
    apb_period_ns = (fast && !$test$plusargs("host_at_spec")) ? 1.25 : 10.0;
  endtask

  function automatic int tick_of(int index, logic [7:0] kind);
    return feed_push(16'(code_of_index[index]), kind);
  endfunction

  task automatic tick_all(int indexes [$], logic [7:0] kind);
    foreach (indexes[i])
      void'(tick_of(indexes[i], kind));
  endtask

  // Best count of updates in any window of the given length
  function automatic int best_window(int partition, int length);
    int best;
    int first;
    best = 0;
    first = 0;
    for (int last = 0; last < update_cycles[partition].size(); last++) begin
      while (update_cycles[partition][last] - update_cycles[partition][first] >= length)
        first++;
      if (last - first + 1 > best)
        best = last - first + 1;
    end
    return best;
  endfunction

  // Reference points of the bench's own model, checked against the interface's examples
  task automatic check_bench_model();
    if (hash_of(0, 16'h1234) != 11'h236 || hash_of(1, 16'h1234) != 11'h120 || hash_of(0, 16'h8000) != 11'h010 ||
        hash_of(1, 16'h8000) != 11'h210)
      error("bench hash model disagrees with the interface examples");
    if (hsiao_check(32'h0000_0001) != 7'h07 || hsiao_check(32'h0800_0000) != 7'h58 ||
        hsiao_check(32'h0891_A7FF) != 7'h46)
      error("bench check-bit model disagrees with the interface examples");
  endtask

  // Register basics, a few subscriptions, every drop reason, images and conflation
  task automatic basic_phase();
    int miss_code;
    check_bench_model();
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CORE_STATUS, 32'h1, "CORE_STATUS");
    reg_expect(REG_CONTROL, 32'h0, "CONTROL after reset");
    expect_pslverr_read(12'h7F0, "unmapped read");
    expect_pslverr_write(12'h7F0, 32'h1, "unmapped write");
    expect_pslverr_write(REG_ID, 32'h0, "write to ID");
    expect_pslverr_write(REG_STATUS, 32'h0, "write to STATUS");
    expect_pslverr_write(REG_DIR_READ, 32'h0, "write to DIR_READ");
    expect_pslverr_read(REG_DIR_WRITE, "read of DIR_WRITE");
    expect_pslverr_read(REG_SUB_ACCESS, "read of SUB_ACCESS");
    expect_pslverr_read(REG_BIST_CONTROL, "read of BIST_CONTROL");
    for (int i = 0; i < 11; i++) begin
      reg_expect(REG_HASH0_ROW + 12'(4 * i), 32'(reset_hash_row(0, i)), "HASH0_ROW reset value");
      reg_expect(REG_HASH1_ROW + 12'(4 * i), 32'(reset_hash_row(1, i)), "HASH1_ROW reset value");
    end
    reg_write(REG_STASH + 12'(4 * 7), {4'b0, 1'b0, 16'hBEEF, 11'h2AB});
    reg_expect(REG_STASH + 12'(4 * 7), {4'b0, 1'b0, 16'hBEEF, 11'h2AB}, "STASH read-back");
    reg_write(REG_STASH + 12'(4 * 7), 32'h0);

    load_instruments(8, -1, base_indexes);
    for (int i = 0; i < 4; i++)
      subscribe(0, 0, base_indexes[i]);
    subscribe(3, CLIENTS - 1, base_indexes[0]);
    for (int i = 4; i < 8; i++)
      subscribe(7, 5, base_indexes[i]);
    subscribe(5, 2, base_indexes[1]);
    subscribe(1, 1, base_indexes[2]);
    subscribe(6, CLIENTS / 2, base_indexes[3]);
    subscribe(2, 7, base_indexes[7]);
    subscribe(4, 11, base_indexes[6]);
    subscribe(0, 0, base_indexes[0]);
    if (CLIENTS < 32) begin
      bit refused;
      sub_access(1, CLIENTS, base_indexes[0], OP_SUBSCRIBE, refused);
      if (!refused)
        error("subscribe of a client beyond CLIENTS was not refused");
    end
    query_expect(0, 0, base_indexes[0], 1'b1, 1'b0, "basic");
    query_expect(0, 1, base_indexes[0], 1'b0, 1'b0, "basic");

    // one update and two images each, other types and misses
    set_enable(1'b1);
    foreach (base_indexes[i])
      void'(tick_of(base_indexes[i], TYPE_UPDATE));
    void'(tick_of(base_indexes[1], TYPE_IMAGE));
    void'(tick_of(base_indexes[4], TYPE_IMAGE));
    void'(tick_of(base_indexes[2], TYPE_OTHER));
    void'(tick_of(base_indexes[2], 8'h00));
    miss_code = pick_code();
    for (int i = 0; i < 3; i++)
      void'(feed_push(16'(miss_code), TYPE_UPDATE));
    feed_drain();
    wait_drained("basic");

    // conflation at a stopped client
    set_client_ready(0, 0, 1'b0);
    wait_cycles(10);
    for (int i = 0; i < 3; i++)
      void'(tick_of(base_indexes[0], TYPE_UPDATE));
    void'(tick_of(base_indexes[1], TYPE_IMAGE));
    void'(tick_of(base_indexes[1], TYPE_IMAGE));
    feed_drain();
    wait_cycles(30);
    query_expect(0, 0, base_indexes[0], 1'b1, 1'b1, "conflation");
    if (outstanding_of(0, 0) != 2)
      error($sformatf("conflation: %0d entries expected pending, bench counts %0d", 2, outstanding_of(0, 0)));
    set_client_ready(0, 0, 1'b1);
    wait_drained("conflation");
    query_expect(0, 0, base_indexes[0], 1'b1, 1'b0, "conflation");
    check_counters("basic");

    // counters clear on a write
    reg_write(REG_FEED_COUNT, 32'h1234);
    expected_feed_count = 0;
    reg_write(REG_TYPE_DROP_COUNT, 32'h0);
    expected_type_drop_count = 0;
    check_counters("after clearing");
    scoreboard_final("basic");
  endtask

  // ---------------------------------------------------------------------------------------------
  // smoke: register basics, subscriptions, drops, images, conflation
  // ---------------------------------------------------------------------------------------------
  task automatic test_smoke();
    power_up();
    basic_phase();
  endtask

  // ---------------------------------------------------------------------------------------------
  // workload: sustained feed at the full rate, subscriptions in every partition
  // ---------------------------------------------------------------------------------------------
  task automatic test_workload();
    int instruments [$];
    int beats;
    int taken_before;
    longint start_cycle;
    real cycles_per_message;
    real start_ns;
    real end_ns;
    watchdog_ns = $test$plusargs("host_at_spec") ? 150000.0 : 50000.0;
    fast_host(1'b1);
    power_up();
    basic_phase();

    // 64 instruments, two per client in every partition
    instruments = base_indexes;
    load_instruments(56, -1, instruments);
    for (int p = 0; p < PARTS; p++)
      for (int c = 0; c < CLIENTS; c++) begin
        int first;
        int second;
        first = instruments[$urandom % instruments.size()];
        do
          second = instruments[$urandom % instruments.size()];
        while (second == first);
        subscribe(p, c, first);
        subscribe(p, c, second);
      end

    // feed: updates and images, a few other types and misses
    beats = 4000;
    feed_hold = 1'b1;
    for (int n = 0; n < beats; n++) begin
      int pick;
      pick = $urandom % 100;
      if (pick < 88)
        void'(tick_of(instruments[$urandom % instruments.size()], TYPE_UPDATE));
      else if (pick < 98)
        void'(tick_of(instruments[$urandom % instruments.size()], TYPE_IMAGE));
      else if (pick < 99)
        void'(tick_of(instruments[$urandom % instruments.size()], TYPE_OTHER));
      else
        void'(feed_push(16'(pick_code()), TYPE_UPDATE));
    end
    client_ready_drop_percent = 10;
    egress_ready_drop_percent = 5;
    wait_cycles(2);
    taken_before = int'(feed_taken_total);
    feed_first_taken = -1;
    start_cycle = cycle;
    start_ns = $realtime;
    feed_hold = 1'b0;
    feed_drain();
    end_ns = $realtime;
    cycles_per_message = real'(feed_last_taken - feed_first_taken) / real'(int'(feed_taken_total) - taken_before - 1);
    $display("FIGURE feed_cycles_per_msg %0.3f", cycles_per_message);
    $display("FIGURE cycles %0d", cycle - start_cycle);
    $display("FIGURE feed_start_ns %0.1f", start_ns);
    $display("FIGURE feed_end_ns %0.1f", end_ns);
    if (cycles_per_message > 2.0)
      error($sformatf("feed took one beat per %0.3f cycles, more than 2", cycles_per_message));
    client_ready_drop_percent = 0;
    egress_ready_drop_percent = 0;
    wait_drained("workload");
    scoreboard_final("workload");
    check_counters("workload");
  endtask

  // ---------------------------------------------------------------------------------------------
  // BIST
  // ---------------------------------------------------------------------------------------------
  int bist_idle_state = 0;

  // Fail bits that a BIST run must report, clear unless a test has placed stuck cells
  logic [31:0] bist_expect_top = 32'h0;
  logic [31:0] bist_expect_part [PARTS] = '{default: 32'h0};

  // Start BIST, poll to its end, and check the results; returns the cycles from the START write
  task automatic run_bist(string where, output longint cycles, input bit probe_accesses);
    longint start_cycle;
    longint done_cycle;
    logic [31:0] status;
    bit slave_error;
    int polls;
    bit probed;
    bit fail_any;
    start_cycle = cycle;
    reg_write(REG_BIST_CONTROL, 32'h1);
    feed_forbidden = 1'b1;
    probed = 1'b0;
    polls = 0;
    done_cycle = -1;
    while (done_cycle < 0 && cycle < start_cycle + 30000) begin
      apb_read_raw(REG_STATUS, status, slave_error);
      polls++;
      if (!slave_error && status[2]) begin
        done_cycle = cycle;
        break;
      end
      if (!slave_error && status[1] && !probed && probe_accesses && cycle > start_cycle + 2000) begin
        bit refused;
        logic [31:0] data;
        probed = 1'b1;
        sub_access(0, 0, 0, OP_QUERY, refused);
        if (!refused)
          error($sformatf("%s: SUB_ACCESS served during BIST", where));
        expect_pslverr_read(REG_DIR_SELECT, {where, ": DIR_SELECT during BIST"});
        expect_pslverr_read(REG_HASH0_ROW, {where, ": HASH0_ROW during BIST"});
        expect_pslverr_write(REG_STASH, 32'h0, {where, ": STASH during BIST"});
        reg_read(REG_FEED_COUNT, data);
        reg_read(REG_CONTROL, data);
        if (data[0] != enable_model)
          error($sformatf("%s: CONTROL reads %0h during BIST", where, data));
        expect_pslverr_write(REG_BIST_CONTROL, 32'h1, {where, ": START during BIST"});
      end
    end
    feed_forbidden = 1'b0;
    if (done_cycle < 0) begin
      error($sformatf("%s: BIST never finished", where));
      cycles = 0;
      return;
    end
    cycles = done_cycle - start_cycle;
    wait_core_ready({where, " after BIST"}, 5000);
    polls = 0;
    do begin
      apb_read_raw(REG_STATUS, status, slave_error);
      polls++;
    end while ((slave_error || status[1] || !status[0]) && polls < 1000);
    fail_any = bist_expect_top != 32'h0;
    for (int p = 0; p < PARTS; p++)
      fail_any |= bist_expect_part[p] != 32'h0;
    if (status[2:0] != 3'b101 || status[3] != fail_any)
      error($sformatf("%s: STATUS 0x%08h after BIST (init_done, not busy, done, bist_fail_any %0d expected)", where,
                      status, fail_any));
    if (int'(status[6:4]) != bist_idle_state)
      error($sformatf("%s: bist_state %0d after BIST, %0d before", where, status[6:4], bist_idle_state));
    reg_expect(REG_BIST_FAIL_TOP, bist_expect_top, {where, ": BIST_FAIL_TOP"});
    for (int p = 0; p < PARTS; p++)
      reg_expect(REG_BIST_FAIL_PART + 12'(4 * p), bist_expect_part[p], $sformatf("%s: BIST_FAIL_PART[%0d]", where, p));
  endtask

  // After BIST the directory ways and subscriptions are empty
  function automatic void bist_model_exit();
    scoreboard_clear_lists();
    scoreboard_clear_subscriptions();
    dir_model_clear_ways();
  endfunction

  // Reload the ways with the codes known before BIST
  task automatic reload_directory(int indexes [$]);
    foreach (indexes[i])
      dir_load(code_of_index[indexes[i]], indexes[i]);
  endtask

  task automatic read_idle_state();
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    bist_idle_state = int'(status[6:4]);
    if (status[2:0] != 3'b001 || status[6:4] != 3'd0)
      error($sformatf("STATUS 0x%08h before BIST", status));
  endtask

  task automatic test_bist();
    int instruments [$];
    longint cycles;
    watchdog_ns = 80000.0;
    fast_host(1'b1);
    power_up();
    load_instruments(16, -1, instruments);
    for (int p = 0; p < PARTS; p++) begin
      subscribe(p, p % CLIENTS, instruments[2 * p]);
      subscribe(p, (p + 5) % CLIENTS, instruments[2 * p + 1]);
    end
    set_enable(1'b1);
    for (int n = 0; n < 64; n++)
      void'(tick_of(instruments[n % 16], (n % 4 == 0) ? TYPE_IMAGE : TYPE_UPDATE));
    feed_drain();
    wait_drained("bist traffic");
    scoreboard_final("bist traffic");

    // values that BIST must keep
    reg_write(REG_HASH1_ROW + 12'(4 * 10), 32'h0000_0881);
    hash_rows[1][10] = 16'h0881;
    reg_write(REG_STASH + 12'(4 * 6), {4'b0, 1'b0, 16'h5A5A, 11'h155});
    read_idle_state();

    // the run, its probes and the checks after it with the host at 10 ns
    fast_host(1'b0);
    run_bist("bist", cycles, 1'b1);
    $display("FIGURE bist_cycles %0d", cycles);
    if (cycles > 24000)
      error($sformatf("BIST took %0d cycles, more than 24000", cycles));
    bist_model_exit();

    // kept through BIST
    reg_expect(REG_HASH1_ROW + 12'(4 * 10), 32'h0000_0881, "HASH1_ROW after BIST");
    reg_expect(REG_STASH + 12'(4 * 6), {4'b0, 1'b0, 16'h5A5A, 11'h155}, "STASH after BIST");
    reg_expect(REG_CONTROL, 32'h1, "CONTROL after BIST");
    check_counters("after BIST");
    query_expect(0, 0, instruments[0], 1'b0, 1'b0, "after BIST");

    // back in service
    fast_host(1'b1);
    reload_directory(instruments);
    for (int p = 0; p < PARTS; p++)
      subscribe(p, (p + 3) % CLIENTS, instruments[p]);
    for (int n = 0; n < 32; n++)
      void'(tick_of(instruments[n % 8], TYPE_UPDATE));
    feed_drain();
    wait_drained("after BIST");
    for (int p = 0; p < PARTS; p++)
      if (delivered_count[p * CLIENTS + (p + 3) % CLIENTS] == 0)
        error($sformatf("after BIST: partition %0d sent nothing", p));
    scoreboard_final("after BIST");
    check_counters("after BIST");
  endtask

  // Instance of a partition macro behind an SRAM port, by its bit in BIST_FAIL_PART: LVS banks, SUB, then ORD
  function automatic string sram_macro_place(int partition, int macro);
    int order;
    if (macro < LVS_MACROS)
      return $sformatf("u_part%0d.u_store.g_bank[%0d].u_port.g_wide.u_sram.u_macro", partition, macro);
    if (macro < LVS_MACROS + SUB_MACROS)
      return $sformatf("u_part%0d.u_flags.g_sub[%0d].u_port.g_wide.u_sram.u_macro", partition, macro - LVS_MACROS);
    order = macro - LVS_MACROS - SUB_MACROS - PEND_MACROS;
    return $sformatf("u_part%0d.u_lists.g_macro[%0d].u_order.u_port.g_narrow.u_sram.u_macro", partition, order);
  endfunction

  // BIST with one stuck cell in an SRAM-port macro of each of seven partitions. Each partition's fail register
  // must read exactly the bit of its own faulty macro, and partition 7 and the directory must pass. With
  // +mask_bridge_source and +mask_bridge_column every PEND macro also has a bridged write-mask line, and every
  // partition must then report all its PEND macros as well.
  task automatic test_bist_fault();
    tfe_fault_pkg::fault_t list [$];
    tfe_fault_pkg::fault_t fault;
    int macros [7];
    int rows [7];
    int columns [7];
    int bridge_source;
    int bridge_column;
    longint cycles;
    watchdog_ns = 40000.0;
    fast_host(1'b1);
    power_up();
    read_idle_state();

    // every ORD macro, SUB, and LVS banks 1 and 3, stuck at 0 and at 1
    macros = '{9, 10, 11, 12, 4, 3, 1};
    rows = '{255, 64, 0, 128, 200, 1, 37};
    columns = '{63, 31, 0, 7, 17, 127, 100};
    for (int p = 0; p < 7; p++) begin
      fault.place = sram_macro_place(p, macros[p]);
      fault.row = rows[p];
      fault.column = columns[p];
      fault.value = p[0];
      list.push_back(fault);
      bist_expect_part[p] = 32'h1 << macros[p];
    end
    tfe_fault_pkg::set_faults(list);

    // A full-word write sets a column and its bridged neighbour alike, so only the mask element can find the
    // bridge. It fails the read after the even-bit write when the source is even, else the read after the odd-bit
    // write.
    if ($value$plusargs("mask_bridge_source=%d", bridge_source) &&
        $value$plusargs("mask_bridge_column=%d", bridge_column)) begin
      if (bridge_source < 0 || bridge_source > 63 || bridge_column < 0 || bridge_column > 63 ||
          bridge_source[0] == bridge_column[0])
        error($sformatf("mask bridge from column %0d to %0d is not between an even and an odd column", bridge_source,
                        bridge_column));
      for (int p = 0; p < PARTS; p++)
        bist_expect_part[p] |= ((32'h1 << PEND_MACROS) - 1) << (LVS_MACROS + SUB_MACROS);
    end

    run_bist("bist_fault", cycles, 1'b0);
    bist_model_exit();

    // a fault that no model took would pass unseen
    foreach (list[i])
      if (tfe_fault_pkg::taken[i] != 1)
        error($sformatf("stuck cell in %s was taken by %0d macro models, not 1", list[i].place, tfe_fault_pkg::taken[i]));
  endtask

  // BIST requested while a client is stopped with entries pending and others drain
  task automatic test_bist_stalled();
    int instruments [$];
    longint cycles;
    longint updates_before;
    int miss_code;
    watchdog_ns = 80000.0;
    fast_host(1'b1);
    power_up();
    load_instruments(24, -1, instruments);
    for (int i = 0; i < 8; i++) begin
      subscribe(0, 0, instruments[i]);
      subscribe(5, 3, instruments[i + 8]);
      subscribe(5, 7, instruments[i + 16]);
      for (int c = 1; c <= 4; c++)
        subscribe(0, c, instruments[(i + 3 * c) % 24]);
    end
    for (int c = 0; c <= 4; c++)
      set_client_ready(0, c, 1'b0);
    set_client_ready(5, 3, 1'b0);
    set_client_ready(5, 7, 1'b0);
    set_enable(1'b1);
    tick_all(instruments, TYPE_UPDATE);
    feed_drain();
    wait_cycles(40);
    query_expect(0, 0, instruments[0], 1'b1, 1'b1, "bist_stalled");
    read_idle_state();
    fast_host(1'b0);

    // keep beats offered through BIST; none of them can hit
    miss_code = pick_code();
    for (int n = 0; n < 2000; n++)
      void'(feed_push(16'(miss_code), TYPE_UPDATE));

    // release the draining clients and request BIST at once
    for (int c = 1; c <= 4; c++)
      set_client_ready(0, c, 1'b1);
    set_client_ready(5, 7, 1'b1);
    updates_before = updates_total;
    fork
      run_bist("bist_stalled", cycles, 1'b0);
      begin
        // updates popped before the request may still leave; after entry none may
        wait_cycles(400);
        bist_model_exit();
        $display("bist_stalled: %0d updates left after the request", updates_total - updates_before);
      end
    join
    if (cycles > 24000)
      error($sformatf("BIST took %0d cycles, more than 24000", cycles));

    // the stopped clients' entries were dropped
    set_client_ready(0, 0, 1'b1);
    set_client_ready(5, 3, 1'b1);
    wait_cycles(200);
    feed_queue.delete();
    feed_drain();
    query_expect(0, 0, instruments[0], 1'b0, 1'b0, "after BIST");

    // back in service, sequences from 0
    reload_directory(instruments);
    subscribe(0, 0, instruments[0]);
    subscribe(5, 3, instruments[8]);
    void'(tick_of(instruments[0], TYPE_UPDATE));
    void'(tick_of(instruments[8], TYPE_UPDATE));
    feed_drain();
    wait_drained("after BIST");
    if (delivered_count[0] == 0 || delivered_count[5 * CLIENTS + 3] == 0)
      error("after BIST: the stopped clients got no new update");
    scoreboard_final("bist_stalled");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------------------------
  // Core reset as the bench sees it: the model clears when the pin falls and the scoreboard
  // ignores the few cycles before the synchronized reset acts.
  task automatic core_reset_begin();
    scoreboard_frozen = 1'b1;
    rst_n = 1'b0;
    enable_model = 1'b0;
    enable_off_cycle = cycle;
  endtask

  task automatic core_reset_end();
    rst_n = 1'b1;
    scoreboard_clear_subscriptions();
    scoreboard_clear_lists();
    counters_clear();
    dir_model_reset();
    scoreboard_frozen = 1'b0;
  endtask

  task automatic start_traffic(int indexes [$], int beats);
    for (int n = 0; n < beats; n++)
      void'(tick_of(indexes[$urandom % indexes.size()], ($urandom % 8 == 0) ? TYPE_IMAGE : TYPE_UPDATE));
  endtask

  task automatic subscribe_spread(int indexes [$]);
    for (int i = 0; i < indexes.size(); i++) begin
      subscribe(i % PARTS, (3 * i) % CLIENTS, indexes[i]);
      subscribe((i + 3) % PARTS, (5 * i + 1) % CLIENTS, indexes[i]);
    end
  endtask

  task automatic test_reset_core();
    int instruments [$];
    logic [31:0] data;
    bit slave_error;
    int refused;
    longint release_cycle;
    watchdog_ns = 50000.0;
    fast_host(1'b1);
    power_up();
    load_instruments(8, -1, instruments);
    subscribe_spread(instruments);
    set_enable(1'b1);
    client_ready_drop_percent = 10;
    egress_ready_drop_percent = 10;
    start_traffic(instruments, 1200);
    fast_host(1'b0);
    wait_cycles(400);

    // core reset in mid-traffic, with a core-side access in flight
    fork
      begin
        apb_read_raw(REG_FEED_COUNT, data, slave_error);
      end
      begin
        @(posedge apb_clk);
        #12.4;
        core_reset_begin();
      end
    join
    reg_expect(REG_ID, ID_VALUE, "ID during core reset");
    begin
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        reg_read(REG_CORE_STATUS, status);
        polls++;
      end while (status[0] && polls < 10);
      if (status[0])
        error("CORE_STATUS.core_ready stays 1 during core reset");
    end
    expect_pslverr_read(REG_FEED_COUNT, "core register during core reset");
    expect_pslverr_write(REG_CONTROL, 32'h1, "CONTROL during core reset");
    wait_cycles(20);
    #0.31;
    core_reset_end();

    // the first APB cycle after the reset, then during initialization
    expect_pslverr_write(REG_CONTROL, 32'h1, "CONTROL in the first cycle after core reset");
    refused = 0;
    release_cycle = cycle;
    for (int n = 0; n < 400; n++) begin
      logic [31:0] status;
      reg_read(REG_CORE_STATUS, status);
      // the sweep takes 2048 cycles, so stop well before it may end
      if (status[0] || cycle > release_cycle + 1500)
        break;
      if (n % 2 == 0)
        expect_pslverr_write(REG_DIR_WRITE, {3'b0, 1'b0, 1'b1, 16'h1234, 11'h001}, "DIR_WRITE during init");
      else
        expect_pslverr_read(REG_STATUS, "STATUS during init");
      refused++;
    end
    if (refused == 0)
      error("initialization after core reset not seen on the APB side");
    wait_core_ready("after core reset");
    check_reset_state(instruments, "after core reset");
    client_ready_drop_percent = 0;
    egress_ready_drop_percent = 0;

    // beats still offered find an empty directory
    set_enable(1'b1);
    feed_drain();
    wait_cycles(40);
    check_counters("after core reset");

    // a short core reset, then a write in the first APB cycle after it
    @(posedge clk);
    #0.2;
    core_reset_begin();
    wait_cycles(2);
    #0.1;
    core_reset_end();
    expect_pslverr_write(REG_CONTROL, 32'h1, "CONTROL in the first cycle after a short core reset");
    wait_core_ready("after short core reset");
    reg_expect(REG_CONTROL, 32'h0, "CONTROL written in the first cycle after a short core reset");

    // back in service in test mode, where the raw reset pin drives every reset and stays high
    fast_host(1'b1);
    test_mode = 1'b1;
    reload_directory(instruments);
    subscribe_spread(instruments);
    set_enable(1'b1);
    start_traffic(instruments, 400);
    feed_drain();
    wait_drained("test mode");
    scoreboard_final("test mode");

    // a core reset in test mode acts at the first edge, with updates held at egress
    egress_ready_drop_percent = 30;
    start_traffic(instruments, 200);
    wait_cycles(120);
    @(posedge clk);
    #0.2;
    core_reset_begin();
    @(posedge clk);
    #0.1;
    if (feed_ready || egress_valid != 0)
      error($sformatf("test mode: feed_ready %0d egress_valid %02h after the first edge of a core reset", feed_ready,
                      egress_valid));
    wait_cycles(6);
    #0.3;
    core_reset_end();
    egress_ready_drop_percent = 0;
    wait_core_ready("after a core reset in test mode");
    test_mode = 1'b0;

    // functional mode again; the beats still queued go out once the feed is enabled
    reload_directory(instruments);
    subscribe_spread(instruments);
    set_enable(1'b1);
    start_traffic(instruments, 100);
    feed_drain();
    wait_drained("after test mode");
    scoreboard_final("reset_core");
    check_counters("reset_core");
  endtask

  // Everything a core reset returns to its reset value
  task automatic check_reset_state(int indexes [$], string where);
    reg_expect(REG_CONTROL, 32'h0, {where, ": CONTROL"});
    check_counters(where);
    reg_expect(REG_DIR_SELECT, 32'h0, {where, ": DIR_SELECT"});
    reg_expect(REG_SUB_RESULT, 32'h0, {where, ": SUB_RESULT"});
    reg_expect(REG_FLUSH_BUSY, 32'h0, {where, ": FLUSH_BUSY"});
    reg_expect(REG_DIR_ECC_INVERT, 32'h0, {where, ": DIR_ECC_INVERT"});
    for (int i = 0; i < 11; i += 5) begin
      reg_expect(REG_HASH0_ROW + 12'(4 * i), 32'(reset_hash_row(0, i)), {where, ": HASH0_ROW"});
      reg_expect(REG_HASH1_ROW + 12'(4 * i), 32'(reset_hash_row(1, i)), {where, ": HASH1_ROW"});
    end
    reg_expect(REG_STASH, 32'h0, {where, ": STASH"});
    query_expect(0, 0, indexes[0], 1'b0, 1'b0, where);
    query_expect(3, 1, indexes[0], 1'b0, 1'b0, where);
    reg_write(REG_DIR_SELECT, {19'b0, 1'b0, 1'b0, hash_of(0, 16'(code_of_index[indexes[0]]))});
    reg_expect(REG_DIR_READ, 32'h0, {where, ": directory word"});
    reg_expect(REG_DIR_CHECK, 32'h0, {where, ": directory check bits"});
    reg_write(REG_DIR_SELECT, 32'h0);
  endtask

  task automatic apb_reset_pulse(int apb_cycles, int lead = 0);
    repeat (lead) @(posedge apb_clk);
    #3.3;
    apb_rst_n = 1'b0;
    apb_probe = 1'b1;
    repeat (apb_cycles + 2) @(posedge apb_clk);
    apb_probe = 1'b0;
    repeat (2) @(posedge apb_clk);
    #4.1;
    apb_rst_n = 1'b1;
  endtask

  task automatic test_reset_apb();
    int instruments [$];
    int hot [$];
    logic [31:0] data;
    bit slave_error;
    longint feed_before;
    int beats_left;
    watchdog_ns = 40000.0;
    power_up();
    load_instruments(4, 0, hot);
    load_instruments(8, -1, instruments);
    subscribe_spread(instruments);
    subscribe(2, 3, hot[0]);
    subscribe(2, 4, hot[1]);
    reg_write(REG_STASH + 12'(4 * 7), {4'b0, 1'b0, 16'hBEEF, 11'h2AB});
    set_enable(1'b1);
    client_ready_drop_percent = 10;
    egress_ready_drop_percent = 10;
    start_traffic(instruments, 1200);
    wait_cycles(300);

    // APB reset alone in mid-traffic, with an access in flight
    feed_before = feed_taken_total;
    fork
      begin
        bit ignored;
        apb_access(1'b0, REG_FEED_COUNT, 32'h0, data, slave_error, ignored);
      end
      apb_reset_pulse(6, 2);
    join
    if (feed_taken_total == feed_before)
      error("feed stopped during APB reset");
    reg_expect(REG_ID, ID_VALUE, "ID in the first cycle after APB reset");
    reg_expect(REG_CONTROL, 32'h1, "CONTROL after APB reset");
    feed_drain();
    client_ready_drop_percent = 0;
    egress_ready_drop_percent = 0;
    wait_drained("APB reset");
    scoreboard_final("APB reset");
    check_counters("APB reset");

    // a core-side read in the first APB cycle after an APB reset
    apb_reset_pulse(3);
    reg_expect(REG_STASH + 12'(4 * 7), {4'b0, 1'b0, 16'hBEEF, 11'h2AB},
               "STASH in the first cycle after APB reset");

    // APB reset during a query held behind a flush
    set_client_ready(2, 3, 1'b0);
    void'(tick_of(hot[0], TYPE_UPDATE));
    feed_drain();
    wait_cycles(30);
    for (int n = 0; n < 900; n++)
      void'(tick_of(hot[n % 4], TYPE_UPDATE));
    wait_cycles(40);

    // The flush's pops wait for a free edge on bank 0, so the flush of 2/3 runs until the burst ends and holds
    // every later subscription access to partition 2 in the core.
    apb_write_raw(REG_SUB_ACCESS, {6'b0, 2'(OP_FLUSH), 5'b0, 3'd2, 5'd3, 11'd0}, slave_error);
    if (slave_error)
      error("reset_apb: flush of 2/3 refused");
    reg_read(REG_FLUSH_BUSY, data);
    if (data[2] !== 1'b1)
      error($sformatf("reset_apb: the flush of 2/3 ended before the query, FLUSH_BUSY 0x%08h", data));
    fork
      begin
        bit ignored;
        sub_access(2, 3, hot[0], OP_QUERY, ignored);
      end
      begin
        repeat (30) @(posedge apb_clk);
        apb_reset_pulse(4);
      end
    join
    beats_left = feed_queue.size();

    // the next access waits until the core is idle and returns its own data; the query waits for the
    // flush, which cannot end while its bank takes ticks at the full rate
    reg_expect(REG_STASH + 12'(4 * 7), {4'b0, 1'b0, 16'hBEEF, 11'h2AB}, "access after the held one");
    $display("reset_apb: %0d hot beats queued when the APB reset ended, %0d when the next access completed",
             beats_left, feed_queue.size());
    if (feed_queue.size() != 0)
      error($sformatf("reset_apb: the access after the held query completed with %0d hot beats still to come",
                      feed_queue.size()));

    // the query ran after the flush, so it finds 2/3 subscribed with nothing pending
    reg_expect(REG_SUB_RESULT, 32'h1, "result of the query held across the APB reset");
    reg_expect(REG_FLUSH_BUSY, 32'h0, "FLUSH_BUSY after the held query");
    scoreboard_flushed(2, 3);
    feed_drain();
    set_client_ready(2, 3, 1'b1);
    wait_drained("held access");
    scoreboard_final("reset_apb");
    check_counters("reset_apb");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Drain
  // ---------------------------------------------------------------------------------------------
  // Fill the lists of stopped clients: partition a with every client, partition b with four
  task automatic fill_lists(int partition_a, int partition_b, int per_client, ref int instruments [$]);
    load_instruments(16, -1, instruments);
    for (int c = 0; c < CLIENTS; c++)
      for (int i = 0; i < per_client; i++)
        subscribe(partition_a, c, instruments[(c + i) % 16]);
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 16; i++)
        subscribe(partition_b, 3 * c, instruments[(2 * c + i) % 16]);
    set_partition_ready(partition_a, 1'b0);
    set_partition_ready(partition_b, 1'b0);
    set_enable(1'b1);
    tick_all(instruments, TYPE_UPDATE);
    feed_drain();
    wait_cycles(40);
  endtask

  task automatic test_drain_peak();
    int instruments [$];
    int best [2];
    int parts [2];
    real rate;
    watchdog_ns = 25000.0;
    fast_host(1'b1);
    power_up();
    parts[0] = 0;
    parts[1] = 5;
    fill_lists(parts[0], parts[1], 8, instruments);
    for (int i = 0; i < 2; i++)
      update_cycles[parts[i]].delete();
    record_updates = 1'b1;
    set_partition_ready(parts[0], 1'b1);
    set_partition_ready(parts[1], 1'b1);
    wait_drained("drain_peak");
    record_updates = 1'b0;
    rate = 1.0;
    for (int i = 0; i < 2; i++) begin
      best[i] = best_window(parts[i], 32);
      $display("drain_peak: partition %0d sent %0d updates, best 32-cycle window %0d", parts[i],
               update_cycles[parts[i]].size(), best[i]);
      if (real'(best[i]) / 32.0 < rate)
        rate = real'(best[i]) / 32.0;
      if (best[i] < 32)
        error($sformatf("partition %0d: at most %0d updates in 32 cycles, not one per cycle", parts[i], best[i]));
    end
    $display("FIGURE drain_updates_per_cycle %0.3f", rate);
    scoreboard_final("drain_peak");
  endtask

  // egress_ready and client_ready dropped in mid-burst
  task automatic test_egress_stall();
    int instruments [$];
    watchdog_ns = 25000.0;
    fast_host(1'b1);
    power_up();
    fill_lists(1, 6, 8, instruments);
    set_partition_ready(1, 1'b1);
    set_partition_ready(6, 1'b1);
    wait_cycles(20);
    egress_ready_want[1] = 1'b0;
    egress_ready_want[6] = 1'b0;
    wait_cycles(25);
    egress_ready_want[1] = 1'b1;
    egress_ready_want[6] = 1'b1;
    egress_ready_drop_percent = 40;
    wait_cycles(10);
    for (int c = 0; c < CLIENTS; c += 2)
      set_client_ready(1, c, 1'b0);
    wait_cycles(30);
    set_partition_ready(1, 1'b1);
    wait_drained("egress_stall first burst");
    egress_ready_drop_percent = 0;

    // second burst: ready one cycle in three
    set_partition_ready(1, 1'b0);
    set_partition_ready(6, 1'b0);
    tick_all(instruments, TYPE_IMAGE);
    feed_drain();
    wait_cycles(40);
    set_partition_ready(1, 1'b1);
    set_partition_ready(6, 1'b1);
    for (int n = 0; n < 300; n++) begin
      egress_ready_want[1] = (n % 3 == 0);
      egress_ready_want[6] = (n % 3 != 0);
      @(posedge clk);
    end
    egress_ready_want = '1;
    wait_drained("egress_stall second burst");
    scoreboard_final("egress_stall");
  endtask

  // Every client on the same instruments, none ready, full-rate ticks, then a full drain
  task automatic test_ord_burst();
    int fan_out [$];
    int instruments [$];
    int partition;
    watchdog_ns = 70000.0;
    fast_host(1'b1);
    power_up();

    // Eight instruments per partition, one in each bank and LVS half (index modulo 8), with every
    // client of the partition on all eight; partition 3's clients take eight more
    for (int r = 0; r < 8; r++)
      load_instruments(PARTS, r % 4, fan_out, r / 4);
    partition = 3;
    for (int r = 0; r < 8; r++)
      instruments.push_back(fan_out[r * PARTS + partition]);
    load_instruments(8, -1, instruments);
    for (int p = 0; p < PARTS; p++)
      for (int c = 0; c < CLIENTS; c++)
        for (int r = 0; r < ((p == partition) ? 16 : 8); r++)
          subscribe(p, c, (r < 8) ? fan_out[r * PARTS + p] : instruments[r]);
    set_enable(1'b1);

    // sixteen entries for every client of one partition
    set_partition_ready(partition, 1'b0);
    tick_all(instruments, TYPE_UPDATE);
    feed_drain();
    wait_cycles(40);
    query_expect(partition, 0, instruments[15], 1'b1, 1'b1, "ord_burst");
    query_expect(partition, CLIENTS - 1, instruments[0], 1'b1, 1'b1, "ord_burst");
    for (int c = 0; c < CLIENTS; c++)
      if (outstanding_of(partition, c) != 16)
        error($sformatf("ord_burst: bench counts %0d pending for client %0d", outstanding_of(partition, c), c));
    set_partition_ready(partition, 1'b1);
    wait_drained("ord_burst");
    for (int c = 0; c < CLIENTS; c++)
      if (delivered_count[partition * CLIENTS + c] != 16)
        error($sformatf("ord_burst: client %0d received %0d updates, expected 16", c,
                        delivered_count[partition * CLIENTS + c]));

    // Every partition stopped, then each partition's eight ticks back to back: the four clients
    // of an ORD macro fill their words together and queue for its port while the next appends
    // arrive. Every list starts at a word boundary, so the head is prefetched from ORD for three
    // of the eight entries, and the second pass reads the next word of the same parity. The
    // second pass also takes its beats on the other phase of the cycle count.
    for (int pass = 0; pass < 2; pass++) begin
      for (int p = 0; p < PARTS; p++)
        set_partition_ready(p, 1'b0);
      wait_cycles(4);
      if (cycle % 2 != pass)
        wait_cycles(1);
      for (int p = 0; p < PARTS; p++)
        for (int r = 0; r < 8; r++)
          void'(tick_of(fan_out[((r + 3 * pass) % 8) * PARTS + p], (r == 5) ? TYPE_IMAGE : TYPE_UPDATE));
      feed_drain();
      wait_cycles(20);
      for (int p = 0; p < PARTS; p++)
        for (int c = 0; c < CLIENTS; c++)
          if (outstanding_of(p, c) != 8)
            error($sformatf("ord_burst: bench counts %0d pending for %0d/%0d", outstanding_of(p, c), p, c));
      for (int p = 0; p < PARTS; p++)
        set_partition_ready(p, 1'b1);
      wait_drained("ord_burst");
      for (int p = 0; p < PARTS; p++)
        for (int c = 0; c < CLIENTS; c++)
          if (delivered_count[p * CLIENTS + c] != 8 * (pass + 1) + ((p == partition) ? 16 : 0))
            error($sformatf("ord_burst: client %0d/%0d received %0d updates in all", p, c,
                            delivered_count[p * CLIENTS + c]));
    end

    // the same bursts while the clients drain
    for (int i = 8; i < 16; i++)
      fan_out.push_back(instruments[i]);
    tick_all(fan_out, TYPE_UPDATE);
    tick_all(fan_out, TYPE_IMAGE);
    feed_drain();
    wait_drained("ord_burst while draining");
    scoreboard_final("ord_burst");
  endtask

  // ---------------------------------------------------------------------------------------------
  // hot_bank: full-rate ticks on one bank while clients with heads elsewhere drain
  // ---------------------------------------------------------------------------------------------
  // Cycles from the release of the cold clients to the update of their last entry at egress,
  // beyond one per entry
  localparam int COLD_DRAIN_LATENCY = 10;

  task automatic test_hot_bank();
    int hot [$];
    int cold [$];
    longint release_cycle;
    longint drained_cycle;
    longint part_drained [3];
    int cold_parts [3] = '{2, 3, 5};
    int cold_entries [3] = '{24, 12, 12};
    int waited;
    int hot_before [2];
    watchdog_ns = 25000.0;
    fast_host(1'b1);
    power_up();
    load_instruments(4, 0, hot);
    for (int bank = 1; bank < 4; bank++)
      load_instruments(8, bank, cold);
    for (int i = 0; i < 12; i++) begin
      subscribe(2, 1, cold[i]);
      subscribe(2, 5, cold[23 - i]);
      subscribe(5, 7, cold[2 * i]);
      subscribe(3, 4, cold[(5 * i) % 24]);
    end
    foreach (hot[i])
      subscribe(2, 2, hot[i]);
    subscribe(5, 8, hot[0]);
    subscribe(5, 8, hot[3]);
    set_partition_ready(2, 1'b0);
    set_partition_ready(3, 1'b0);
    set_partition_ready(5, 1'b0);
    set_enable(1'b1);
    tick_all(hot, TYPE_UPDATE);
    tick_all(cold, TYPE_UPDATE);
    feed_drain();
    wait_cycles(40);

    // hot stream on bank 0
    for (int n = 0; n < 1500; n++)
      void'(tick_of(hot[n % 4], (n % 5 == 0) ? TYPE_IMAGE : TYPE_UPDATE));
    wait_cycles(60);
    set_partition_ready(2, 1'b1);
    set_partition_ready(3, 1'b1);
    set_partition_ready(5, 1'b1);
    release_cycle = cycle;
    hot_before[0] = delivered_count[2 * CLIENTS + 2];
    hot_before[1] = delivered_count[5 * CLIENTS + 8];
    for (int i = 0; i < 3; i++)
      part_drained[i] = -1;
    waited = 0;
    while (part_drained[0] < 0 || part_drained[1] < 0 || part_drained[2] < 0) begin
      @(posedge clk);
      waited++;
      if (part_drained[0] < 0 && outstanding_of(2, 1) + outstanding_of(2, 5) == 0)
        part_drained[0] = cycle - release_cycle;
      if (part_drained[1] < 0 && outstanding_of(3, 4) == 0)
        part_drained[1] = cycle - release_cycle;
      if (part_drained[2] < 0 && outstanding_of(5, 7) == 0)
        part_drained[2] = cycle - release_cycle;
      if (waited >= 2000)
        break;
    end
    drained_cycle = cycle;
    $display("FIGURE hot_bank_cold_drain_cycles %0d", drained_cycle - release_cycle);
    // one update per cycle in each partition, whose ready clients all have their heads in free banks
    for (int i = 0; i < 3; i++)
      if (part_drained[i] < 0 || part_drained[i] > cold_entries[i] + COLD_DRAIN_LATENCY)
        error($sformatf("hot_bank: partition %0d took %0d cycles for %0d cold entries beside a hot bank",
                        cold_parts[i], part_drained[i], cold_entries[i]));
    if (feed_queue.size() < 100)
      error($sformatf("hot_bank: cold clients drained only %0d cycles after release, as the hot stream ended",
                      drained_cycle - release_cycle));
    if (drained_cycle - release_cycle > 200)
      error($sformatf("hot_bank: the cold entries took %0d cycles to drain beside a hot bank",
                      drained_cycle - release_cycle));
    // clients whose head lies in the hot bank get nothing until the stream ends
    while (feed_queue.size() > 8)
      @(posedge clk);
    if (delivered_count[2 * CLIENTS + 2] != hot_before[0] || delivered_count[5 * CLIENTS + 8] != hot_before[1])
      error("hot_bank: a client with its head in the hot bank was served while the bank took every edge");
    feed_drain();
    wait_drained("hot_bank");
    scoreboard_final("hot_bank");
    check_counters("hot_bank");
  endtask

  // ---------------------------------------------------------------------------------------------
  // query_hot_bank: subscription queries while their bank takes ticks at the full rate
  // ---------------------------------------------------------------------------------------------
  // Wait states of a query, from the crossing table, and the one more that traffic may add
  localparam int QUERY_WAIT_STATES = 5;
  localparam int QUERY_TRAFFIC_WAIT_STATES = QUERY_WAIT_STATES + 1;

  // A query with its result read takes about 16 APB cycles, and the burst runs for about 75
  localparam int QUERY_BOUND_CYCLES = 40;

  localparam int HOT_BURST_BEATS = 400;

  // One query, checked against the scoreboard's answer, its wait states and a bound on its time
  task automatic bounded_query(int partition, int client, int index, int wait_limit, bit under_burst, string where);
    int k;
    int pc;
    bit subscribed;
    bit pending;
    bit settled;
    bit answered;
    int waited;
    longint start_cycle;
    longint start_taken;
    k = key_of(partition, client, index);
    pc = partition * CLIENTS + client;

    // the bench knows the pending bit only for a stopped client, or for an instrument no tick can reach
    subscribed = (sub_state[k] == 1);
    pending = (definite_last[k] > last_delivered[k]);
    settled = (sub_state[k] != 2) && (possible_last[k] == definite_last[k]);
    if (pending)
      settled &= !client_ready_want[pc] && ready_low_cycles[pc] > 100;
    else
      settled &= !subscribed || latest_on_index[index] < 0;
    if (!settled)
      error($sformatf("%s: the bench cannot tell the answer to query %0d/%0d/%0d", where, partition, client, index));

    start_cycle = cycle;
    start_taken = feed_taken_total;
    answered = 1'b0;
    fork
      begin
        query_expect(partition, client, index, subscribed, pending, where);
        answered = 1'b1;
      end
      begin
        waited = 0;
        while (!answered && waited < QUERY_BOUND_CYCLES) begin
          @(posedge apb_clk);
          waited++;
        end
        if (!answered) begin
          error($sformatf("%s: query %0d/%0d/%0d still waits after %0d APB cycles, %0d wait states so far", where,
                          partition, client, index, waited, apb_wait_states));
          finish_run();
        end
      end
    join
    $display("query_hot_bank: %s: query %0d/%0d/%0d, expected %0d %0d, %0d wait states, %0d beats in %0d cycles",
             where, partition, client, index, subscribed, pending, host_wait_states, feed_taken_total - start_taken,
             cycle - start_cycle);
    if (host_wait_states > wait_limit)
      error($sformatf("%s: query %0d/%0d/%0d took %0d wait states, more than %0d", where, partition, client, index,
                      host_wait_states, wait_limit));

    // the bank took a tick every second cycle throughout, and the burst outlasts the query
    if (under_burst) begin
      if (2 * (feed_taken_total - start_taken) + 2 < cycle - start_cycle)
        error($sformatf("%s: only %0d beats taken in the %0d cycles of the query", where,
                        feed_taken_total - start_taken, cycle - start_cycle));
      if (feed_queue.size() == 0)
        error($sformatf("%s: the burst ended before the query completed", where));
    end
  endtask

  task automatic test_query_hot_bank();
    int hot [$];
    int quiet [$];
    longint burst_start;
    watchdog_ns = 20000.0;
    power_up();
    load_instruments(4, 0, hot);
    load_instruments(1, 0, quiet);

    // a stopped client on two hot instruments, a ready one on a third, and one on a bank-0 instrument never ticked
    subscribe(2, 3, hot[0]);
    subscribe(2, 3, hot[1]);
    subscribe(7, CLIENTS - 1, hot[3]);
    subscribe(4, 9, quiet[0]);
    set_client_ready(2, 3, 1'b0);
    set_enable(1'b1);
    tick_all(hot, TYPE_UPDATE);
    feed_drain();
    wait_cycles(40);

    // wait states with no feed traffic
    reg_expect(REG_ID, ID_VALUE, "ID");
    if (host_wait_states != 1)
      error($sformatf("read of ID took %0d wait states, not 1", host_wait_states));
    bounded_query(2, 3, hot[0], QUERY_WAIT_STATES, 1'b0, "no traffic");

    // full-rate burst on bank 0, queried once it has run for about 100 cycles
    for (int n = 0; n < HOT_BURST_BEATS; n++)
      void'(tick_of(hot[n % 4], (n % 5 == 0) ? TYPE_IMAGE : TYPE_UPDATE));
    burst_start = feed_taken_total;
    while (feed_taken_total < burst_start + 50)
      @(posedge clk);
    bounded_query(2, 3, hot[0], QUERY_TRAFFIC_WAIT_STATES, 1'b1, "stopped client");
    bounded_query(4, 9, quiet[0], QUERY_TRAFFIC_WAIT_STATES, 1'b1, "quiet instrument");
    bounded_query(6, 0, hot[2], QUERY_TRAFFIC_WAIT_STATES, 1'b1, "no subscription");

    // drain
    feed_drain();
    set_client_ready(2, 3, 1'b1);
    wait_drained("query_hot_bank");
    query_expect(2, 3, hot[0], 1'b1, 1'b0, "after the burst");
    scoreboard_final("query_hot_bank");
    check_counters("query_hot_bank");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Every PEND bit of one row and every list of one partition
  // ---------------------------------------------------------------------------------------------
  // The sixteen instruments of one PEND row, one in each bank and lane
  task automatic load_pend_row(ref int indexes [$]);
    int row;
    row = -1;
    for (int r = 0; r < INSTRUMENTS / 16 && row < 0; r++) begin
      bit free;
      free = 1'b1;
      for (int k = 0; k < 16; k++)
        if (index_used[16 * r + k])
          free = 1'b0;
      if (free)
        row = r;
    end
    if (row < 0) begin
      error("no free PEND row");
      return;
    end
    for (int k = 0; k < 16; k++) begin
      index_used[16 * row + k] = 1'b1;
      dir_load(pick_code(), 16 * row + k);
      indexes.push_back(16 * row + k);
    end
  endtask

  // Every client on the whole row sets and clears each bank, lane and client bit of PEND. All lists then take the
  // same appends, so they stand at the same entry, and each pass below starts a burst of sixteen on the third entry
  // of a word, even in the first four passes and odd in the last four. The sixth append fills the second tail word,
  // and the head's next entry then leaves the tail words before its word is prefetched. Clients are released one
  // per cycle from about the cycle of that append, in an order rotated by four each pass, so every client pops
  // while its word is being fetched. The burst runs on until the word after next is no longer a tail word.
  task automatic lists_phase(int partition);
    int row [$];
    int next;
    int sixth;
    load_pend_row(row);
    for (int c = 0; c < CLIENTS; c++)
      foreach (row[k])
        subscribe(partition, c, row[k]);
    set_enable(1'b1);

    // every pending bit set, then cleared by the drain
    set_partition_ready(partition, 1'b0);
    wait_cycles(4);
    tick_all(row, TYPE_UPDATE);
    feed_drain();
    wait_cycles(40);
    foreach (row[k])
      query_expect(partition, k % CLIENTS, row[k], 1'b1, 1'b1, "every lane pending");
    set_partition_ready(partition, 1'b1);
    wait_drained("every lane");
    foreach (row[k])
      query_expect(partition, (k + 5) % CLIENTS, row[k], 1'b1, 1'b0, "every lane drained");

    // word boundaries
    next = 0;
    for (int pass = 0; pass < 8; pass++) begin
      if (pass % 4 == 0) begin
        for (int n = 0; n < (pass + 10 - list_appends[partition * CLIENTS] % 8) % 8; n++)
          void'(tick_of(row[next++ % 16], TYPE_UPDATE));
        feed_drain();
        wait_drained("word boundaries");
      end
      set_partition_ready(partition, 1'b0);
      wait_cycles(20);
      for (int n = 0; n < 16; n++) begin
        if (n == 5)
          sixth = tick_of(row[next++ % 16], TYPE_UPDATE);
        else
          void'(tick_of(row[next++ % 16], TYPE_UPDATE));
      end
      while (tick_cycle[sixth] == 0)
        @(posedge clk);
      wait_cycles(8);
      for (int n = 0; n <= CLIENTS; n++) begin
        for (int k = 0; k < CLIENTS; k++)
          set_client_ready(partition, (4 * (pass % 4) + k) % CLIENTS, n == k);
        @(posedge clk);
      end
      feed_drain();
      wait_cycles(20);
      set_partition_ready(partition, 1'b1);
      wait_drained("word boundaries");
    end

    // a flush of every client from a full list, then lists refilled
    set_partition_ready(partition, 1'b0);
    wait_cycles(4);
    tick_all(row, TYPE_IMAGE);
    feed_drain();
    wait_cycles(40);
    for (int c = 0; c < CLIENTS; c++)
      flush(partition, c, "flush of every client");
    foreach (row[k])
      query_expect(partition, (k + 11) % CLIENTS, row[k], 1'b1, 1'b0, "after a flush of every client");
    set_partition_ready(partition, 1'b1);
    start_traffic(row, 100);
    feed_drain();
    wait_drained("after a flush of every client");
    scoreboard_final("lists");
  endtask

  // ---------------------------------------------------------------------------------------------
  // churn: every PEND bit and list word boundary of one partition, unsubscribe and subscribe churn,
  // and a list overfilled past the host's cap
  // ---------------------------------------------------------------------------------------------
  task automatic test_churn();
    int full [$];
    int extra [$];
    int spare [$];
    int partition;
    int client;
    int pc;
    fast_host(1'b1);
    watchdog_ns = 70000.0;
    power_up();
    lists_phase(6);
    partition = 4;
    client = 3;
    pc = partition * CLIENTS + client;
    load_instruments(LIST_DEPTH, -1, full);
    load_instruments(4, -1, extra);
    set_client_ready(partition, client, 1'b0);
    foreach (full[i])
      subscribe(partition, client, full[i]);
    set_enable(1'b1);
    tick_all(full, TYPE_UPDATE);
    feed_drain();
    wait_cycles(40);
    if (outstanding_of(partition, client) != LIST_DEPTH)
      error("churn: bench does not count a full list");
    reg_expect(REG_OVERFLOW_COUNT + 12'(4 * partition), 32'h0, "OVERFLOW_COUNT with a full list");
    query_expect(partition, client, full[0], 1'b1, 1'b1, "full list");

    // unsubscribe four pending instruments and subscribe four more, past the cap
    for (int i = 0; i < 4; i++)
      unsubscribe(partition, client, full[i]);
    query_expect(partition, client, full[0], 1'b0, 1'b1, "unsubscribed while pending");
    foreach (extra[i])
      subscribe(partition, client, extra[i]);
    tick_all(extra, TYPE_UPDATE);
    void'(tick_of(full[0], TYPE_UPDATE));
    void'(tick_of(full[1], TYPE_IMAGE));
    feed_drain();
    wait_cycles(40);
    if (expected_overflow[partition] != 4)
      error($sformatf("churn: bench expects %0d refusals", expected_overflow[partition]));
    reg_expect(REG_OVERFLOW_COUNT + 12'(4 * partition), 32'h4, "OVERFLOW_COUNT after refused appends");
    query_expect(partition, client, extra[0], 1'b1, 1'b0, "refused append");

    // drain: 256 updates, the unsubscribed ones with their newest payload
    set_client_ready(partition, client, 1'b1);
    wait_drained("full list");
    if (delivered_count[pc] != LIST_DEPTH)
      error($sformatf("churn: %0d updates from a full list, expected %0d", delivered_count[pc], LIST_DEPTH));
    query_expect(partition, client, full[0], 1'b0, 1'b0, "after drain");
    tick_all(extra, TYPE_UPDATE);
    for (int i = 0; i < 4; i++)
      void'(tick_of(full[i], TYPE_UPDATE));
    feed_drain();
    wait_drained("after the overfill");
    if (delivered_count[pc] != LIST_DEPTH + 4)
      error($sformatf("churn: %0d updates after the overfill, expected %0d", delivered_count[pc], LIST_DEPTH + 4));
    reg_write(REG_OVERFLOW_COUNT + 12'(4 * partition), 32'h0);
    expected_overflow[partition] = 0;

    // churn under traffic: a client swaps half of its instruments again and again
    for (int i = 0; i < 8; i++)
      subscribe(1, 2, full[16 + i]);
    for (int round = 0; round < 6; round++) begin
      start_traffic(full[16:31], 120);
      for (int i = 0; i < 4; i++) begin
        int out_index;
        int in_index;
        out_index = (round % 2 == 0) ? full[16 + i] : full[24 + i];
        in_index = (round % 2 == 0) ? full[24 + i] : full[16 + i];
        unsubscribe(1, 2, out_index);
        subscribe(1, 2, in_index);
      end
      if (round == 3)
        set_client_ready(1, 2, 1'b0);
      if (round == 5)
        set_client_ready(1, 2, 1'b1);
    end
    feed_drain();
    wait_drained("churn");
    scoreboard_final("churn");
    check_counters("churn");
  endtask

  // ---------------------------------------------------------------------------------------------
  // directory: structured and full code sets from the model, every code looked up, ECC
  // ---------------------------------------------------------------------------------------------
  logic [31:0] vectors [0:4095];

  // Vector file: word 0 the entry count, words 1 to 22 the hash rows of way 0 then way 1, then
  // one word per entry: [31:28] place (0 way 0, 1 way 1, 8 + i stash entry i), [26:11] locate,
  // [10:0] index.
  task automatic load_vector_set(string file, ref int codes [$], ref int places [$]);
    int count;
    for (int i = 0; i < 4096; i++)
      vectors[i] = 32'hFFFF_FFFF;
    $readmemh(file, vectors);
    count = int'(vectors[0]);
    if (count <= 0 || count > INSTRUMENTS || vectors[22] === 32'hFFFF_FFFF) begin
      error($sformatf("cannot read vector file %s", file));
      return;
    end
    for (int w = 0; w < 2; w++)
      for (int i = 0; i < 11; i++) begin
        hash_rows[w][i] = vectors[1 + 11 * w + i][15:0];
        reg_write((w == 0 ? REG_HASH0_ROW : REG_HASH1_ROW) + 12'(4 * i), {16'b0, hash_rows[w][i]});
      end
    for (int n = 0; n < count; n++) begin
      logic [31:0] entry;
      int place;
      int code;
      int index;
      int row;
      entry = vectors[23 + n];
      place = int'(entry[31:28]);
      code = int'(entry[26:11]);
      index = int'(entry[10:0]);
      if (code_used[code] || index_used[index])
        error($sformatf("%s: code %04h or index %0d appears twice", file, code, index));
      code_used[code] = 1'b1;
      index_used[index] = 1'b1;
      if (place < 2) begin
        row = hash_of(place, 16'(code));
        if (dir_code[place][row] >= 0)
          error($sformatf("%s: way %0d row %0d placed twice", file, place, row));
        dir_write(place, code, index, 1'b1);
        dir_code[place][row] = code;
        dir_index[place][row] = index;
      end else begin
        reg_write(REG_STASH + 12'(4 * (place - 8)), {4'b0, 1'b1, 16'(code), 11'(index)});
        stash_valid[place - 8] = 1'b1;
        stash_code[place - 8] = code;
        stash_index[place - 8] = index;
      end
      index_of_code[code] = index;
      code_of_index[index] = code;
      codes.push_back(code);
      places.push_back(place);
    end
  endtask

  // Read a way word back at the row the bench computes
  task automatic dir_expect(int way, int code, int index, bit valid, logic [6:0] invert, string where);
    logic [31:0] data;
    logic [10:0] row;
    row = hash_of(way, 16'(code));
    data = {4'b0, valid, 16'(code), 11'(index)};
    reg_write(REG_DIR_SELECT, {19'b0, 1'(way), 1'b0, row});
    reg_expect(REG_DIR_READ, data, {where, ": DIR_READ"});
    if (invert == 0)
      reg_expect(REG_DIR_CHECK, {25'b0, hsiao_check(data)}, {where, ": DIR_CHECK"});
  endtask

  task automatic test_directory();
    int codes [$];
    int places [$];
    int stashed;
    int single_code;
    int double_code;
    int shadow_code;
    int single_row;
    int double_row;
    int priority_code;
    int priority_index [3];
    logic [31:0] data;
    // 2,048 directory writes: the host side runs at 1.25 ns here
    apb_period_ns = 1.25;
    watchdog_ns = 90000.0;
    power_up();

    // structured set with the reset hash rows: it needs the stash
    load_vector_set("tests/cases/directory_structured.hex", codes, places);
    stashed = 0;
    foreach (places[i])
      if (places[i] >= 8)
        stashed++;
    if (stashed == 0)
      error("structured set placed without the stash");
    foreach (codes[i]) begin
      subscribe(i % PARTS, i % CLIENTS, index_of_code[codes[i]]);
      if (places[i] < 2)
        dir_expect(places[i], codes[i], index_of_code[codes[i]], 1'b1, 7'h0, "structured set");
    end
    set_enable(1'b1);
    foreach (codes[i])
      void'(feed_push(16'(codes[i]), TYPE_UPDATE));
    feed_drain();
    wait_drained("structured set");
    foreach (codes[i])
      if (delivered_count[(i % PARTS) * CLIENTS + i % CLIENTS] == 0)
        error($sformatf("structured set: code %04h never delivered", codes[i]));
    check_counters("structured set");

    // one code in several places hits way 0 first, then way 1, then the stash
    do
      priority_code = pick_code();
    while (dir_code[1][hash_of(1, 16'(priority_code))] >= 0);
    for (int i = 0; i < 3; i++)
      priority_index[i] = pick_index(-1);
    reg_write(REG_STASH + 12'(4 * 7), {4'b0, 1'b1, 16'(priority_code), 11'(priority_index[2])});
    stash_valid[7] = 1'b1;
    stash_code[7] = priority_code;
    stash_index[7] = priority_index[2];
    for (int i = 0; i < 3; i++)
      subscribe(0, 1, priority_index[i]);
    void'(feed_push(16'(priority_code), TYPE_UPDATE));
    dir_write(1, priority_code, priority_index[1], 1'b1);
    dir_code[1][hash_of(1, 16'(priority_code))] = priority_code;
    dir_index[1][hash_of(1, 16'(priority_code))] = priority_index[1];
    void'(feed_push(16'(priority_code), TYPE_UPDATE));
    dir_write(0, priority_code, priority_index[0], 1'b1);
    dir_code[0][hash_of(0, 16'(priority_code))] = priority_code;
    dir_index[0][hash_of(0, 16'(priority_code))] = priority_index[0];
    void'(feed_push(16'(priority_code), TYPE_IMAGE));
    feed_drain();
    wait_drained("hit priority");
    if (delivered_count[1] != 3)
      error($sformatf("hit priority: client received %0d updates, expected 3", delivered_count[1]));
    for (int w = 0; w < 2; w++) begin
      dir_write(w, priority_code, 0, 1'b0);
      dir_code[w][hash_of(w, 16'(priority_code))] = -1;
    end
    reg_write(REG_STASH + 12'(4 * 7), 32'h0);
    stash_valid[7] = 1'b0;
    stash_code[7] = 0;
    stash_index[7] = 0;
    code_used[priority_code] = 1'b0;
    for (int i = 0; i < 3; i++)
      index_used[priority_index[i]] = 1'b0;
    scoreboard_final("structured set");

    // clear it again before reseeding
    set_enable(1'b0);
    foreach (codes[i]) begin
      if (places[i] < 2) begin
        dir_write(places[i], codes[i], 0, 1'b0);
        dir_code[places[i]][hash_of(places[i], 16'(codes[i]))] = -1;
      end else begin
        reg_write(REG_STASH + 12'(4 * (places[i] - 8)), 32'h0);
        stash_valid[places[i] - 8] = 1'b0;
        stash_code[places[i] - 8] = 0;
        stash_index[places[i] - 8] = 0;
      end
      code_used[codes[i]] = 1'b0;
      index_used[index_of_code[codes[i]]] = 1'b0;
      index_of_code.delete(codes[i]);
    end
    for (int i = 0; i < INSTRUMENTS; i++)
      code_of_index[i] = -1;

    // full random set with the model's seeds
    codes.delete();
    places.delete();
    load_vector_set("tests/cases/directory_full.hex", codes, places);
    if (codes.size() != INSTRUMENTS)
      error($sformatf("full set holds %0d codes", codes.size()));
    for (int j = 0; j < 64; j++)
      subscribe(j % PARTS, (j / PARTS + 3 * j) % CLIENTS, index_of_code[codes[32 * j + j % 32]]);
    for (int j = 0; j < 24; j++) begin
      int n;
      n = (97 * j + 13) % codes.size();
      if (places[n] < 2)
        dir_expect(places[n], codes[n], index_of_code[codes[n]], 1'b1, 7'h0, "full set");
    end
    for (int i = 0; i < STASH_ENTRIES; i++)
      reg_expect(REG_STASH + 12'(4 * i), {4'b0, stash_valid[i], 16'(stash_code[i]), 11'(stash_index[i])},
                 "full set stash");
    set_enable(1'b1);
    codes.shuffle();
    foreach (codes[i])
      void'(feed_push(16'(codes[i]), (i % 7 == 0) ? TYPE_IMAGE : TYPE_UPDATE));
    feed_drain();
    wait_drained("full set");
    check_counters("full set");
    scoreboard_final("full set");

    // ECC: one word with a single error, one uncorrectable, and a code in way 1 that shares a
    // row with the uncorrectable word
    single_code = -1;
    double_code = -1;
    shadow_code = -1;
    for (int r = 0; r < INSTRUMENTS && (single_code < 0 || double_code < 0); r++)
      if (dir_code[0][r] >= 0) begin
        if (single_code < 0)
          single_code = dir_code[0][r];
        else begin
          for (int s = 0; s < INSTRUMENTS; s++)
            if (shadow_code < 0 && dir_code[1][s] >= 0 && hash_of(0, 16'(dir_code[1][s])) == 11'(r))
              shadow_code = dir_code[1][s];
          if (shadow_code >= 0)
            double_code = dir_code[0][r];
        end
      end
    if (single_code < 0 || double_code < 0) begin
      error("directory: no codes for the ECC phase");
    end else begin
      single_row = hash_of(0, 16'(single_code));
      double_row = hash_of(0, 16'(double_code));
      reg_write(REG_DIR_ECC_INVERT, 32'h01);
      dir_write(0, single_code, index_of_code[single_code], 1'b1);
      dir_ecc[0][single_row] = 1;
      reg_write(REG_DIR_ECC_INVERT, 32'h03);
      dir_write(0, double_code, index_of_code[double_code], 1'b1);
      dir_ecc[0][double_row] = 2;
      reg_write(REG_DIR_ECC_INVERT, 32'h00);
      reg_write(REG_FEED_COUNT, 32'h0);
      reg_write(REG_ECC_CORRECTED_COUNT, 32'h0);
      reg_write(REG_ECC_DROP_COUNT, 32'h0);
      expected_feed_count = 0;
      expected_ecc_corrected_count = 0;
      expected_ecc_drop_count = 0;
      subscribe(7, 2, index_of_code[single_code]);
      subscribe(7, 2, index_of_code[shadow_code]);
      subscribe(7, 3, index_of_code[double_code]);
      for (int n = 0; n < 3; n++)
        void'(feed_push(16'(single_code), TYPE_UPDATE));
      for (int n = 0; n < 2; n++)
        void'(feed_push(16'(double_code), TYPE_UPDATE));
      for (int n = 0; n < 2; n++)
        void'(feed_push(16'(shadow_code), TYPE_IMAGE));
      void'(feed_push(16'(single_code), TYPE_OTHER));
      feed_drain();
      wait_drained("ECC");
      if (expected_ecc_corrected_count < 4 || expected_ecc_drop_count != 2)
        error("directory: ECC phase does not exercise both errors");
      check_counters("ECC");
      reg_write(REG_DIR_SELECT, {19'b0, 1'b0, 1'b0, 11'(single_row)});
      reg_expect(REG_DIR_READ, {4'b0, 1'b1, 16'(single_code), 11'(index_of_code[single_code])},
                 "DIR_READ of a word with a single error");
      reg_read(REG_DIR_CHECK, data);
      if (data[6:0] != (hsiao_check({4'b0, 1'b1, 16'(single_code), 11'(index_of_code[single_code])}) ^ 7'h01) ||
          data[9:8] != 2'b01)
        error($sformatf("DIR_CHECK 0x%08h for a word with a single error", data));
      reg_write(REG_DIR_SELECT, {19'b0, 1'b0, 1'b0, 11'(double_row)});
      reg_read(REG_DIR_CHECK, data);
      if (data[6:0] != (hsiao_check({4'b0, 1'b1, 16'(double_code), 11'(index_of_code[double_code])}) ^ 7'h03) ||
          data[9:8] != 2'b10)
        error($sformatf("DIR_CHECK 0x%08h for an uncorrectable word", data));
    end
    scoreboard_final("directory");
  endtask

  // ---------------------------------------------------------------------------------------------
  // config_races: requests that meet at a bank or a list
  // ---------------------------------------------------------------------------------------------
  task automatic test_config_races();
    int instruments [$];
    int race [$];
    int pc;
    bit subscribed;
    bit pending;
    watchdog_ns = 25000.0;
    fast_host(1'b1);
    power_up();
    load_instruments(8, -1, instruments);
    load_instruments(1, 1, race);
    load_instruments(1, 2, race);
    set_enable(1'b1);

    // unsubscribe of pending instruments at a stopped client, then a flush
    pc = 1 * CLIENTS + 6;
    foreach (instruments[i])
      subscribe(1, 6, instruments[i]);
    tick_all(instruments, TYPE_UPDATE);
    feed_drain();
    wait_drained("before the flush");
    set_client_ready(1, 6, 1'b0);
    wait_cycles(10);
    tick_all(instruments, TYPE_IMAGE);
    feed_drain();
    wait_cycles(40);
    foreach (instruments[i])
      unsubscribe(1, 6, instruments[i]);
    query_expect(1, 6, instruments[0], 1'b0, 1'b1, "unsubscribed at a stopped client");
    flush(1, 6, "flush");
    query_expect(1, 6, instruments[0], 1'b0, 1'b0, "after the flush");
    query_expect(1, 6, instruments[7], 1'b0, 1'b0, "after the flush");
    set_client_ready(1, 6, 1'b1);
    wait_cycles(100);
    subscribe(1, 6, instruments[2]);
    subscribe(1, 6, instruments[5]);
    void'(tick_of(instruments[5], TYPE_UPDATE));
    void'(tick_of(instruments[2], TYPE_UPDATE));
    feed_drain();
    wait_drained("after the flush");
    if (delivered_count[pc] != 10)
      error($sformatf("flush: client received %0d updates, expected 10", delivered_count[pc]));

    // a flush of a stopped client that is still subscribed, with no ticks meanwhile
    set_client_ready(1, 6, 1'b0);
    wait_cycles(10);
    void'(tick_of(instruments[5], TYPE_UPDATE));
    feed_drain();
    wait_cycles(40);
    flush(1, 6, "flush while subscribed");
    set_client_ready(1, 6, 1'b1);
    wait_cycles(60);

    // ticks against subscribe and unsubscribe on the same instruments
    for (int c = 0; c < 4; c++) begin
      subscribe(2, c, race[0]);
      subscribe(2, c, race[1]);
    end
    for (int n = 0; n < 1200; n++)
      void'(tick_of(race[n % 2], (n % 3 == 0) ? TYPE_IMAGE : TYPE_UPDATE));
    wait_cycles(30);
    unsubscribe(2, 0, race[0]);
    subscribe(2, 4, race[0]);
    unsubscribe(2, 1, race[1]);
    subscribe(2, 5, race[1]);
    subscribe(2, 0, race[0]);
    unsubscribe(2, 4, race[0]);
    unsubscribe(2, 2, race[0]);
    unsubscribe(2, 2, race[1]);

    // queries at a stopped client while ticks hold the bank
    set_client_ready(2, 3, 1'b0);
    wait_cycles(20);
    for (int n = 0; n < 3; n++)
      query_expect(2, 3, race[0], 1'b1, 1'b1, "query against ticks");
    feed_drain();
    set_client_ready(2, 3, 1'b1);
    wait_drained("races");
    query_expect(2, 0, race[0], 1'b1, 1'b0, "after races");
    query_expect(2, 1, race[1], 1'b0, 1'b0, "after races");
    query_expect(2, 2, race[0], 1'b0, 1'b0, "after races");
    query_expect(2, 4, race[0], 1'b0, 1'b0, "after races");
    query_expect(2, 5, race[1], 1'b1, 1'b0, "after races");

    // one more tick each reaches exactly the clients now subscribed
    void'(tick_of(race[0], TYPE_UPDATE));
    void'(tick_of(race[1], TYPE_UPDATE));
    feed_drain();
    wait_drained("after races");
    scoreboard_final("config_races");
    check_counters("config_races");
  endtask
