// Scan shift through every chain of one level's gate netlist
module scan_shift_tb;

  // Chain map, written by scripts/check_scan_shift.sh: PORTS, CHAINS, LONGEST, chain_port(), chain_length(),
  // chain_inverts()
  `include "scan_chain_map.svh"

  logic             clk = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

`ifdef TOP_LEVEL
  // Both clocks shift in phase, as in the shift mode's constraints
  tfe_engine dut (
    .clk       (clk),
    .apb_clk   (clk),
    .rst_n     (1'b1),
    .apb_rst_n (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  tfe_partition dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  always #5 clk = ~clk;

  // Random pattern, one bit per chain and cycle
  localparam int CYCLES = 2 * LONGEST + 16;

  logic [PORTS-1:0] pattern [CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      compared[k] = 0;
      mismatches[k] = 0;
    end
    for (int c = 0; c < CYCLES; c++) begin
      logic [PORTS-1:0] word;
      for (int p = 0; p < PORTS; p++)
        word[p] = $urandom % 2;
      pattern[c] = word;
    end
  end

  // Drive before each rising edge, and compare after it. After edge c the chain's last flop holds the bit driven
  // before edge c - length + 1, inverted once for each QN output and inverter on the way.
  int failures = 0;

  initial begin
    @(negedge clk);
    for (int c = 0; c < CYCLES; c++) begin
      scan_in = pattern[c];
      @(posedge clk);
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        int source;
        logic expected;
        source = c - chain_length(k) + 1;
        if (source >= 0) begin
          expected = pattern[source][chain_port(k)] ^ chain_inverts(k);
          compared[k]++;
          if (scan_out[chain_port(k)] !== expected) begin
            if (mismatches[k] < 3)
              $display("chain %0d: cycle %0d scan_out %b, expected %b", chain_port(k), c,
                       scan_out[chain_port(k)], expected);
            mismatches[k]++;
          end
        end
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d mismatches", chain_port(k), chain_length(k),
               compared[k], mismatches[k]);
      if (mismatches[k] != 0 || compared[k] < chain_length(k))
        failures++;
    end
    if (failures == 0)
      $display("RESULT PASS %0d chains shift their pattern through", CHAINS);
    else
      $display("RESULT FAIL %0d of %0d chains do not shift their pattern through", failures, CHAINS);
    $finish;
  end

endmodule
