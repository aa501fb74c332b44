# Setup and hold repair at SS and FF on the built tree
# The SDC is read with the clock propagated, so port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/legalize.tcl
source $::env(FLOW_DIR)/hold_skip.tcl
load_stage $::env(INPUT_DB)
set reports $::env(REPORT_DIR)
free_test_controls
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
hold_repair_skip 1
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 30
hold_repair_skip 0
repair_design -slew_margin 20 -cap_margin 20
legalize_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
restore_test_controls
report_clock_latency -clocks [get_clocks *] > $reports/4_cts_clock.rpt
report_stage_summary 4_cts

write_db $::env(OUTPUT_DB)
