// Memory BIST with a stuck bit held in one macro model: over APB, exactly that macro's fail bit must read 1
`timescale 1ps / 1ps
module bist_inject_tb;
  import tfe_pkg::*;

  localparam int CORE_PERIOD = 943;
  localparam int APB_PERIOD = 10000;
  localparam int BIST_LIMIT = 24000;
  localparam int WATCHDOG_CYCLES = 60000;

  localparam logic [11:0] REG_CORE_STATUS = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_BIST_CONTROL = 12'h018;
  localparam logic [11:0] REG_BIST_FAIL_TOP = 12'h01C;
  localparam logic [11:0] REG_BIST_FAIL_PART = 12'h020;

  // Target units: partitions 0 to 7, then the directory
  localparam int DIRECTORY = PARTITIONS;
  localparam int NONE = -1;

  logic                 clk = 1'b0;
  logic                 apb_clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 apb_rst_n = 1'b0;
  logic                 feed_valid = 1'b0;
  logic                 feed_ready;
  logic [255:0]         feed_data = '0;
  logic                 apb_psel = 1'b0;
  logic                 apb_penable = 1'b0;
  logic                 apb_pwrite = 1'b0;
  logic [11:0]          apb_paddr = '0;
  logic [31:0]          apb_pwdata = '0;
  logic [31:0]          apb_prdata;
  logic                 apb_pready;
  logic                 apb_pslverr;
  logic [7:0]           egress_valid;
  logic [7:0]           egress_ready = '1;
  logic [767:0]         egress_data;
  logic [8*CLIENTS-1:0] client_ready = '1;
  logic                 test_mode = 1'b0;
  logic                 scan_en = 1'b0;
  logic [99:0]          scan_in = '0;
  logic [99:0]          scan_out;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;

  tfe_engine dut (.*);

  // APB access
  // Inputs change and outputs are sampled at the falling edge of apb_clk, which keeps the bench free of races with
  // the rising edge in Icarus and Verilator alike.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    do @(negedge apb_clk); while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_access(1'b0, address, 32'd0, data, error);
  endtask

  // Injection
  int   inject_unit = NONE;
  int   inject_macro = 0;
  int   inject_row = 0;
  int   inject_column = 0;
  logic stuck_value = 1'b0;

  // The stuck bit is written back into the model's array at every falling edge, after any write of the rising
  // edge, so every read sees it as a stuck cell would show it. The models and the design are not changed.
  `define INJECT_PARTITION(P) \
    for (genvar b = 0; b < LVS_MACROS; b++) begin : g_lvs_``P \
      always @(negedge clk) \
        if (inject_unit == P && inject_macro == b) \
          dut.u_part``P.u_store.g_bank[b].u_port.g_wide.u_sram.u_macro.mem[inject_row][inject_column] = stuck_value; \
    end \
    for (genvar s = 0; s < SUB_MACROS; s++) begin : g_sub_``P \
      always @(negedge clk) \
        if (inject_unit == P && inject_macro == LVS_MACROS + s) \
          dut.u_part``P.u_flags.g_sub[s].u_port.g_wide.u_sram.u_macro.mem[inject_row][inject_column] = stuck_value; \
    end \
    for (genvar s = 0; s < SUB_MACROS; s++) begin : g_pend_``P \
      for (genvar b = 0; b < 4; b++) begin : g_bank \
        always @(negedge clk) \
          if (inject_unit == P && inject_macro == LVS_MACROS + SUB_MACROS + 4 * s + b) \
            dut.u_part``P.u_flags.g_set[s].g_bank[b].u_port.u_regfile.u_macro.mem[inject_row][inject_column] = \
              stuck_value; \
      end \
    end \
    for (genvar m = 0; m < ORD_MACROS; m++) begin : g_ord_``P \
      always @(negedge clk) \
        if (inject_unit == P && inject_macro == LVS_MACROS + SUB_MACROS + PEND_MACROS + m) \
          dut.u_part``P.u_lists.g_macro[m].u_order.u_port.g_narrow.u_sram.u_macro.mem[inject_row][inject_column] = \
            stuck_value; \
    end

  `INJECT_PARTITION(0)
  `INJECT_PARTITION(1)
  `INJECT_PARTITION(2)
  `INJECT_PARTITION(3)
  `INJECT_PARTITION(4)
  `INJECT_PARTITION(5)
  `INJECT_PARTITION(6)
  `INJECT_PARTITION(7)

  for (genvar w = 0; w < 2; w++) begin : g_way
    always @(negedge clk)
      if (inject_unit == DIRECTORY && inject_macro == w)
        dut.u_directory.g_way[w].u_sram.u_macro.mem[inject_row][inject_column] = stuck_value;
  end

  // Target names: none, dir.W or partP.M, with M the fail bit in BIST_FAIL_PART[P]
  task automatic parse_target(input string name, output int unit, output int macro, output bit known);
    int first;
    int second;
    unit = NONE;
    macro = 0;
    known = 1'b0;
    if (name == "none") begin
      known = 1'b1;
    end else if ($sscanf(name, "dir.%d", first) == 1) begin
      unit = DIRECTORY;
      macro = first;
      known = first >= 0 && first < 2;
    end else if ($sscanf(name, "part%d.%d", first, second) == 2) begin
      unit = first;
      macro = second;
      known = first >= 0 && first < PARTITIONS && second >= 0 && second < MACROS;
    end
  endtask

  // Rows and columns of the target macro
  task automatic macro_size(input int unit, input int macro, output int rows, output int columns);
    if (unit == DIRECTORY) begin
      rows = 2048;
      columns = 39;
    end else if (macro < LVS_MACROS + SUB_MACROS) begin
      rows = 256;
      columns = 128;
    end else if (macro < LVS_MACROS + SUB_MACROS + PEND_MACROS) begin
      rows = 128;
      columns = 64;
    end else begin
      rows = 256;
      columns = 64;
    end
  endtask

  // Instance path of a target macro in the engine
  function automatic string macro_path(input int unit, input int macro);
    int index;
    if (unit == DIRECTORY)
      return $sformatf("u_directory.g_way[%0d].u_sram.u_macro", macro);
    if (macro < LVS_MACROS)
      return $sformatf("u_part%0d.u_store.g_bank[%0d].u_port.g_wide.u_sram.u_macro", unit, macro);
    index = macro - LVS_MACROS;
    if (index < SUB_MACROS)
      return $sformatf("u_part%0d.u_flags.g_sub[%0d].u_port.g_wide.u_sram.u_macro", unit, index);
    index = index - SUB_MACROS;
    if (index < PEND_MACROS)
      return $sformatf("u_part%0d.u_flags.g_set[%0d].g_bank[%0d].u_port.u_regfile.u_macro", unit, index / 4,
                       index % 4);
    index = index - PEND_MACROS;
    return $sformatf("u_part%0d.u_lists.g_macro[%0d].u_order.u_port.g_narrow.u_sram.u_macro", unit, index);
  endfunction

  // Cycle count and BIST steps, seen at the core's mode sequencer and partition 0's ports
  longint cycle = 0;
  longint state_cycles [8];
  longint partition_start = -1;
  longint partition_done = -1;
  longint directory_start = -1;
  longint directory_done = -1;
  logic   counting = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (counting) begin
      state_cycles[dut.u_mode.state] <= state_cycles[dut.u_mode.state] + 1;
      if (dut.u_part0.bist_start && partition_start < 0)
        partition_start <= cycle;
      if (dut.u_part0.bist_done && partition_done < 0)
        partition_done <= cycle;
      if (dut.u_mode.bist_start && directory_start < 0)
        directory_start <= cycle;
      if (dut.u_mode.directory_done && directory_done < 0)
        directory_done <= cycle;
    end
  end

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("RESULT FAIL bist_inject: watchdog after %0d core cycles", WATCHDOG_CYCLES);
    $finish;
  end

  string   inject_name = "none";
  string   expect_name;
  int      expect_unit;
  int      expect_macro;
  int      rows;
  int      columns;
  int      stuck = 0;
  int      failures = 0;
  bit      inject_known;
  bit      expect_known;
  logic    ready;
  logic    error;
  logic [31:0] status;
  logic [31:0] data;
  logic [31:0] expected;
  longint  start_cycle;
  longint  done_cycle;
  longint  service_cycle;
  int      polls;

  function automatic string slave_error(input logic error);
    if (error)
      return " with PSLVERR";
    return "";
  endfunction

  task automatic mismatch(input string message);
    $display("mismatch: %s", message);
    failures++;
  endtask

  initial begin
    void'($value$plusargs("inject=%s", inject_name));
    expect_name = inject_name;
    void'($value$plusargs("expect=%s", expect_name));
    void'($value$plusargs("row=%d", inject_row));
    void'($value$plusargs("column=%d", inject_column));
    void'($value$plusargs("stuck=%d", stuck));
    stuck_value = stuck[0];
    parse_target(inject_name, inject_unit, inject_macro, inject_known);
    parse_target(expect_name, expect_unit, expect_macro, expect_known);
    if (!inject_known || !expect_known) begin
      $display("RESULT FAIL bist_inject: unknown target in +inject=%s +expect=%s", inject_name, expect_name);
      $finish;
    end
    if (inject_unit != NONE) begin
      macro_size(inject_unit, inject_macro, rows, columns);
      if (inject_row < 0 || inject_row >= rows || inject_column < 0 || inject_column >= columns) begin
        $display("RESULT FAIL bist_inject: row %0d, column %0d outside the %0dx%0d macro of %s", inject_row,
                 inject_column, rows, columns, inject_name);
        $finish;
      end
      $display("inject: %s row %0d column %0d stuck at %0d, %s", inject_name, inject_row, inject_column, stuck_value,
               macro_path(inject_unit, inject_macro));
    end else begin
      $display("inject: none");
    end
    $display("expect: %s", expect_name);

    // Out of reset and initialized
    repeat (8) @(posedge apb_clk);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    ready = 1'b0;
    for (polls = 0; polls < 400 && !ready; polls++) begin
      apb_read(REG_CORE_STATUS, status, error);
      ready = status[0] === 1'b1 && error === 1'b0;
    end
    if (!ready) begin
      $display("RESULT FAIL bist_inject: the core never reported ready");
      $finish;
    end

    // Enter and start
    counting = 1'b1;
    start_cycle = cycle;
    apb_write(REG_BIST_CONTROL, 32'h1, error);
    if (error)
      mismatch("BIST_CONTROL.START write completed with PSLVERR");

    // Poll STATUS.bist_done
    done_cycle = -1;
    polls = 0;
    while (done_cycle < 0 && polls < 2000) begin
      apb_read(REG_STATUS, status, error);
      polls++;
      if (!error && status[2] === 1'b1)
        done_cycle = cycle;
    end
    if (done_cycle < 0) begin
      $display("RESULT FAIL bist_inject: STATUS.bist_done never rose after %0d polls", polls);
      $finish;
    end

    // Read the fail registers
    expected = (expect_unit == DIRECTORY) ? (32'd1 << expect_macro) : 32'd0;
    apb_read(REG_BIST_FAIL_TOP, data, error);
    $display("read: BIST_FAIL_TOP 0x%08h", data);
    if (error || data !== expected)
      mismatch($sformatf("BIST_FAIL_TOP reads 0x%08h%s, expected 0x%08h", data, slave_error(error), expected));
    for (int p = 0; p < PARTITIONS; p++) begin
      expected = (expect_unit == p) ? (32'd1 << expect_macro) : 32'd0;
      apb_read(REG_BIST_FAIL_PART + 12'(4 * p), data, error);
      $display("read: BIST_FAIL_PART[%0d] 0x%08h", p, data);
      if (error || data !== expected)
        mismatch($sformatf("BIST_FAIL_PART[%0d] reads 0x%08h%s, expected 0x%08h", p, data, slave_error(error),
                           expected));
    end
    if (status[3] !== (expect_unit != NONE))
      mismatch($sformatf("STATUS.bist_fail_any is %b with %s expected", status[3], expect_name));

    // Exit: wait for the initialization that follows BIST
    polls = 0;
    do begin
      apb_read(REG_STATUS, status, error);
      polls++;
    end while ((error || status[1] !== 1'b0) && polls < 2000);
    service_cycle = cycle;
    counting = 1'b0;
    if (status[2:0] !== 3'b101 || status[6:4] !== 3'd0)
      mismatch($sformatf("STATUS 0x%08h after BIST, expected init_done and bist_done, not busy, state IDLE",
                         status));

    // Step counts
    @(posedge clk);
    $display("FIGURE bist_start_to_done_cycles %0d", done_cycle - start_cycle);
    $display("FIGURE bist_start_to_service_cycles %0d", service_cycle - start_cycle);
    $display("FIGURE bist_drain_cycles %0d", state_cycles[1]);
    $display("FIGURE bist_settle_cycles %0d", state_cycles[2]);
    $display("FIGURE bist_run_cycles %0d", state_cycles[3]);
    $display("FIGURE bist_exit_cycles %0d", state_cycles[4]);
    $display("FIGURE bist_init_cycles %0d", state_cycles[5]);
    $display("FIGURE bist_partition_march_cycles %0d", partition_done - partition_start);
    $display("FIGURE bist_directory_march_cycles %0d", directory_done - directory_start);
    if (done_cycle - start_cycle > BIST_LIMIT)
      mismatch($sformatf("START to done took %0d cycles, limit %0d", done_cycle - start_cycle, BIST_LIMIT));

    if (failures == 0 && expect_unit == NONE)
      $display("RESULT PASS bist_inject: every macro passes");
    else if (failures == 0)
      $display("RESULT PASS bist_inject: %s reads fail, every other macro passes", expect_name);
    else
      $display("RESULT FAIL bist_inject: %0d mismatch(es) with %s injected and %s expected", failures, inject_name,
               expect_name);
    $finish;
  end

endmodule
