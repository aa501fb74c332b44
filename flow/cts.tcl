# Clock tree, then setup and hold repair at SS and FF
source $::env(FLOW_DIR)/views.tcl
load_stage $::env(INPUT_DB)
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

# SRAM clock pins leave the root net
# The tree builder would give the macros a tree of their own, clocked well apart from the registers. They are
# joined to the register tree once it is built.
source $::env(FLOW_DIR)/clock_tree.tcl
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins [macro_clock_pins $clock_net]
foreach iterm $sram_clock_pins {
  $iterm disconnect
}

# Register tree
# Clock gates are sinks of a tree of their own, ahead of the registers' tree. Their clusters are kept small and
# tight, since their gated branches add a gate and two buffer levels after them.
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) \
  -repair_clock_nets

hang_macro_clocks $clock_net $sram_clock_pins
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_latency -clocks clk > $reports/4_cts_clock_tree.rpt

balance_clock_gates $clock_net $::env(CLOCK_DELAY_BUFFER) $::env(CLOCK_DELAY_BUFFER_PS)
detailed_placement
estimate_parasitics -placement
report_clock_latency -clocks clk > $reports/4_cts_clock_before_repair.rpt

# Port budgets follow the tree
# The SDC is read again now that the clock propagates, so every port delay counts from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_block_constants
free_test_controls
estimate_parasitics -placement

# Setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 30
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
restore_test_controls
report_clock_latency -clocks clk > $reports/4_cts_clock.rpt
report_stage_summary 4_cts

write_db $::env(OUTPUT_DB)
