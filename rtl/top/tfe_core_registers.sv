// Core register block. An access copied over the crossing is decoded into a
// one-hot target in its first cycle and carried out in the next, where writes
// take effect and the read data is selected into a register, and a register
// access completes in the third. A directory access waits for a free directory
// cycle (and two more for read data), and a subscription access waits for the
// configuration sequencer. The hash rows, directory select, check-bit
// inversion and CONTROL live here.
module tfe_core_registers (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               access_start,
  input  logic [9:0]                         access_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                        access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                               access_write,
  output logic                               access_done,
  output logic [31:0]                        access_rdata,
  output logic                               access_error,
  input  logic                               core_ready,
  input  logic                               init_done,
  input  logic                               bist_busy,
  input  logic                               bist_done,
  input  logic [2:0]                         bist_state,
  output logic                               bist_request,
  output logic                               control_enable,
  output logic [10:0][15:0]                  hash0_rows,
  output logic [10:0][15:0]                  hash1_rows,
  output logic                               host_request,
  output logic                               host_write,
  output logic                               host_way,
  output logic [15:0]                        host_locate,
  output logic [10:0]                        host_row,
  output logic [31:0]                        host_data,
  output logic [6:0]                         host_invert,
  input  logic                               host_grant,
  input  logic [1:0][31:0]                   way_data,
  input  logic [1:0][6:0]                    way_check,
  input  logic [1:0]                         way_single,
  input  logic [1:0]                         way_double,
  input  logic [1:0]                         directory_fail,
  input  logic [7:0][tfe_pkg::MACROS-1:0]    partition_fail,
  input  logic [4:0][31:0]                   count,
  output logic [4:0]                         count_clear,
  input  logic [7:0][31:0]                   overflow_count,
  output logic [7:0]                         overflow_clear,
  output logic                               stash_write,
  output logic [2:0]                         stash_entry,
  output logic [27:0]                        stash_word,
  input  logic [27:0]                        stash_read_word,
  output logic                               cfg_request,
  output logic [1:0]                         cfg_op,
  output logic [2:0]                         cfg_partition,
  output logic [4:0]                         cfg_client,
  output logic [10:0]                        cfg_index,
  input  logic                               cfg_done,
  input  logic                               cfg_error,
  input  logic                               cfg_subscribed,
  input  logic                               cfg_pending,
  input  logic [7:0]                         flush_outstanding
);

  // Word addresses
  localparam logic [9:0] A_CONTROL = 10'h004;
  localparam logic [9:0] A_STATUS = 10'h005;
  localparam logic [9:0] A_BIST_CONTROL = 10'h006;
  localparam logic [9:0] A_BIST_FAIL_TOP = 10'h007;
  localparam logic [9:0] A_DIR_WRITE = 10'h040;
  localparam logic [9:0] A_DIR_SELECT = 10'h041;
  localparam logic [9:0] A_DIR_READ = 10'h042;
  localparam logic [9:0] A_DIR_CHECK = 10'h043;
  localparam logic [9:0] A_DIR_ECC_INVERT = 10'h044;
  localparam logic [9:0] A_SUB_ACCESS = 10'h0c0;
  localparam logic [9:0] A_SUB_RESULT = 10'h0c1;
  localparam logic [9:0] A_FLUSH_BUSY = 10'h0c2;

  // Targets
  localparam int T_CONTROL = 0;
  localparam int T_STATUS = 1;
  localparam int T_BIST_CONTROL = 2;
  localparam int T_BIST_FAIL_TOP = 3;
  localparam int T_BIST_FAIL_PART = 4;
  localparam int T_COUNT = 5;
  localparam int T_DIR_WRITE = 6;
  localparam int T_DIR_SELECT = 7;
  localparam int T_DIR_READ = 8;
  localparam int T_DIR_CHECK = 9;
  localparam int T_DIR_ECC_INVERT = 10;
  localparam int T_STASH = 11;
  localparam int T_HASH0 = 12;
  localparam int T_HASH1 = 13;
  localparam int T_SUB_ACCESS = 14;
  localparam int T_SUB_RESULT = 15;
  localparam int T_FLUSH_BUSY = 16;
  localparam int T_OVERFLOW = 17;
  localparam int TARGETS = 18;

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    RESPOND,
    DIR_GRANT,
    DIR_DATA,
    DIR_DECODE,
    CFG
  } state_t;

  state_t                   state;
  logic [2:0]               low;
  logic [2:0]               entry;
  logic [10:0]              row_select;
  logic [7:0]               partition_select;
  logic                     partition_count;
  logic                     partition_target;
  logic [31:0]              partition_count_word;
  logic [tfe_pkg::MACROS-1:0] partition_fail_word;
  logic [TARGETS-1:0]       target;
  logic [TARGETS-1:0]       target_q;
  logic                     read_only;
  logic                     write_only;
  logic                     held_in_bist;
  logic                     refused;
  logic                     refused_q;
  logic                     active;
  logic                     do_write;
  logic                     read_clk;
  logic                     partition_clk;
  logic [31:0]              partition_read;
  logic                     partition_fail_any;
  logic [TARGETS-1:0][31:0] field;
  logic [TARGETS:0][31:0]   selected;
  logic [31:0]              read_value;
  logic [31:0]              read_data;
  logic [31:0]              directory_value;
  logic                     fail_any;
  logic                     subscribed_result;
  logic                     pending_result;
  logic                     select_way;

  // Address decode
  assign low = access_address[2:0];

  always_comb begin
    target = '0;
    case (access_address)
      A_CONTROL: target[T_CONTROL] = 1'b1;
      A_STATUS: target[T_STATUS] = 1'b1;
      A_BIST_CONTROL: target[T_BIST_CONTROL] = 1'b1;
      A_BIST_FAIL_TOP: target[T_BIST_FAIL_TOP] = 1'b1;
      A_DIR_WRITE: target[T_DIR_WRITE] = 1'b1;
      A_DIR_SELECT: target[T_DIR_SELECT] = 1'b1;
      A_DIR_READ: target[T_DIR_READ] = 1'b1;
      A_DIR_CHECK: target[T_DIR_CHECK] = 1'b1;
      A_DIR_ECC_INVERT: target[T_DIR_ECC_INVERT] = 1'b1;
      A_SUB_ACCESS: target[T_SUB_ACCESS] = 1'b1;
      A_SUB_RESULT: target[T_SUB_RESULT] = 1'b1;
      A_FLUSH_BUSY: target[T_FLUSH_BUSY] = 1'b1;
      default: begin
        target[T_BIST_FAIL_PART] = access_address[9:3] == 7'h01;
        target[T_COUNT] = (access_address[9:3] == 7'h02) && (low <= 3'd4);
        target[T_OVERFLOW] = access_address[9:3] == 7'h03;
        target[T_STASH] = access_address[9:3] == 7'h0c;
        target[T_HASH0] = (access_address[9:4] == 6'h08) && (access_address[3:0] <= 4'd10);
        target[T_HASH1] = (access_address[9:4] == 6'h09) && (access_address[3:0] <= 4'd10);
      end
    endcase
  end

  assign read_only = target[T_STATUS]
                  || target[T_BIST_FAIL_TOP]
                  || target[T_BIST_FAIL_PART]
                  || target[T_DIR_READ]
                  || target[T_DIR_CHECK]
                  || target[T_SUB_RESULT]
                  || target[T_FLUSH_BUSY];

  assign write_only = target[T_BIST_CONTROL] || target[T_DIR_WRITE] || target[T_SUB_ACCESS];

  assign held_in_bist = target[T_DIR_WRITE]
                     || target[T_DIR_SELECT]
                     || target[T_DIR_READ]
                     || target[T_DIR_CHECK]
                     || target[T_DIR_ECC_INVERT]
                     || target[T_STASH]
                     || target[T_HASH0]
                     || target[T_HASH1]
                     || target[T_SUB_ACCESS]
                     || target[T_SUB_RESULT];

  // A START while BIST runs is refused too
  assign refused = !core_ready
                || !(|target)
                || (access_write && read_only)
                || (!access_write && write_only)
                || (bist_busy && held_in_bist)
                || (target[T_BIST_CONTROL] && access_wdata[0] && bist_busy);

  // The address fans out no further than the decode. Reads and writes select by the registered entry, and the hash
  // rows by a one-hot copy, to keep the fanout of the read mux select low.
  always_ff @(posedge clk) begin
    if (access_start) begin
      target_q <= target;
      refused_q <= refused;
      entry <= low;
      for (int i = 0; i < 11; i++) begin
        row_select[i] <= access_address[3:0] == 4'(i);
      end
      for (int p = 0; p < 8; p++) begin
        partition_select[p] <= low == 3'(p);
      end
      partition_count <= access_address[4];
    end
  end

  // Partition words arrive up the spine, so the selected one is registered on its own in the second cycle and
  // bypasses the read mux. Fail bits and overflow counts share the register, since their addresses differ in bit 4.
  always_comb begin
    partition_count_word = '0;
    partition_fail_word = '0;
    for (int p = 0; p < 8; p++) begin
      partition_count_word = partition_count_word | ({32{partition_select[p]}} & overflow_count[p]);
      partition_fail_word = partition_fail_word | ({tfe_pkg::MACROS{partition_select[p]}} & partition_fail[p]);
    end
  end

  tfe_clock_gate u_partition_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (partition_clk)
  );

  always_ff @(posedge partition_clk) begin
    if (partition_count) begin
      partition_read <= partition_count_word;
    end else begin
      partition_read <= 32'(partition_fail_word);
    end
  end

  assign partition_target = target_q[T_BIST_FAIL_PART] || target_q[T_OVERFLOW];

  always_ff @(posedge clk) begin
    partition_fail_any <= |partition_fail;
  end

  assign active = state == SELECT;
  assign do_write = active && access_write && !refused_q;

  // Access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (access_start) begin
            state <= SELECT;
          end
        end
        SELECT: begin
          if (refused_q) begin
            state <= RESPOND;
          end else if (target_q[T_SUB_ACCESS]) begin
            state <= CFG;
          end else if (target_q[T_DIR_WRITE] || target_q[T_DIR_READ] || target_q[T_DIR_CHECK]) begin
            state <= DIR_GRANT;
          end else begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          state <= IDLE;
        end
        DIR_GRANT: begin
          if (host_grant && access_write) begin
            state <= IDLE;
          end else if (host_grant) begin
            state <= DIR_DATA;
          end
        end
        DIR_DATA: begin
          state <= DIR_DECODE;
        end
        DIR_DECODE: begin
          state <= IDLE;
        end
        default: begin
          if (cfg_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    access_done = 1'b0;
    access_error = 1'b0;
    access_rdata = read_data;
    case (state)
      RESPOND: begin
        access_done = 1'b1;
        access_error = refused_q;
        if (partition_target) begin
          access_rdata = partition_read;
        end
      end
      DIR_GRANT: begin
        access_done = host_grant && access_write;
      end
      DIR_DECODE: begin
        access_done = 1'b1;
        access_rdata = directory_value;
      end
      CFG: begin
        access_done = cfg_done;
        access_error = cfg_error;
        access_rdata = 32'd0;
      end
      default: begin
      end
    endcase
  end

  // CONTROL, directory select and check-bit inversion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_enable <= 1'b0;
      host_row <= 11'd0;
      select_way <= 1'b0;
      host_invert <= 7'd0;
    end else if (do_write) begin
      if (target_q[T_CONTROL]) begin
        control_enable <= access_wdata[0];
      end
      if (target_q[T_DIR_SELECT]) begin
        host_row <= access_wdata[10:0];
        select_way <= access_wdata[12];
      end
      if (target_q[T_DIR_ECC_INVERT]) begin
        host_invert <= access_wdata[6:0];
      end
    end
  end

  assign bist_request = do_write && target_q[T_BIST_CONTROL] && access_wdata[0];

  // Directory host access
  assign host_request = state == DIR_GRANT;
  assign host_write = access_write;
  assign host_locate = access_wdata[26:11];
  assign host_data = {4'd0, access_wdata[27:0]};
  assign host_way = target_q[T_DIR_WRITE] ? access_wdata[28] : select_way;

  assign directory_value = target_q[T_DIR_READ]
                         ? way_data[select_way]
                         : {22'd0, way_double[select_way], way_single[select_way], 1'b0, way_check[select_way]};

  // Hash rows, reset to x[10:0] ^ x[15:11] for way 0 and a reversed fold for way 1
  for (genvar i = 0; i < 11; i++) begin : g_hash_row
    localparam logic [15:0] RESET0 = 16'(1 << i) | ((i < 5) ? 16'(1 << (11 + i)) : 16'd0);
    localparam logic [15:0] RESET1 = 16'(1 << (10 - i)) | 16'(1 << (11 + (i % 5)));

    logic        load0;
    logic        load1;
    logic        row0_clk;
    logic        row1_clk;
    logic [15:0] row0;
    logic [15:0] row1;

    assign load0 = (do_write && target_q[T_HASH0] && row_select[i]) || !rst_n;
    assign load1 = (do_write && target_q[T_HASH1] && row_select[i]) || !rst_n;

    tfe_clock_gate u_gate0 (
      .clk         (clk),
      .enable      (load0),
      .test_enable (scan_en),
      .gated_clk   (row0_clk)
    );

    tfe_clock_gate u_gate1 (
      .clk         (clk),
      .enable      (load1),
      .test_enable (scan_en),
      .gated_clk   (row1_clk)
    );

    always_ff @(posedge row0_clk) begin
      if (!rst_n) begin
        row0 <= RESET0;
      end else begin
        row0 <= access_wdata[15:0];
      end
    end

    always_ff @(posedge row1_clk) begin
      if (!rst_n) begin
        row1 <= RESET1;
      end else begin
        row1 <= access_wdata[15:0];
      end
    end

    assign hash0_rows[i] = row0;
    assign hash1_rows[i] = row1;
  end

  // Stash and counters
  assign stash_write = do_write && target_q[T_STASH];
  assign stash_entry = entry;
  assign stash_word = access_wdata[27:0];

  for (genvar i = 0; i < 5; i++) begin : g_clear
    assign count_clear[i] = do_write && target_q[T_COUNT] && (entry == i);
  end

  // Overflow clears leave for the partitions from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_clear <= 8'd0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        overflow_clear[p] <= do_write && target_q[T_OVERFLOW] && (entry == 3'(p));
      end
    end
  end

  // Subscription access
  assign cfg_request = active && !refused_q && target_q[T_SUB_ACCESS];
  assign cfg_op = access_wdata[25:24];
  assign cfg_partition = access_wdata[18:16];
  assign cfg_client = access_wdata[15:11];
  assign cfg_index = access_wdata[10:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      subscribed_result <= 1'b0;
      pending_result <= 1'b0;
    end else if ((state == CFG) && cfg_done && !cfg_error && (access_wdata[25:24] == 2'd2)) begin
      subscribed_result <= cfg_subscribed;
      pending_result <= cfg_pending;
    end
  end

  // Read data, an OR of the selected fields, registered before it goes to the crossing
  assign fail_any = (|directory_fail) || partition_fail_any;

  always_comb begin
    field = '0;
    field[T_CONTROL][0] = control_enable;
    field[T_STATUS][6:0] = {bist_state, fail_any, bist_done, bist_busy, init_done};
    field[T_BIST_FAIL_TOP][1:0] = directory_fail;
    field[T_COUNT] = count[entry];
    field[T_DIR_SELECT][12] = select_way;
    field[T_DIR_SELECT][10:0] = host_row;
    field[T_DIR_ECC_INVERT][6:0] = host_invert;
    field[T_STASH][27:0] = stash_read_word;
    for (int i = 0; i < 11; i++) begin
      field[T_HASH0][15:0] = field[T_HASH0][15:0] | ({16{row_select[i]}} & hash0_rows[i]);
      field[T_HASH1][15:0] = field[T_HASH1][15:0] | ({16{row_select[i]}} & hash1_rows[i]);
    end
    field[T_SUB_RESULT][1:0] = {pending_result, subscribed_result};
    field[T_FLUSH_BUSY][7:0] = flush_outstanding;
  end

  assign selected[0] = 32'd0;

  for (genvar t = 0; t < TARGETS; t++) begin : g_read
    assign selected[t + 1] = selected[t] | ({32{target_q[t]}} & field[t]);
  end

  assign read_value = selected[TARGETS];

  tfe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
