# Global route, repair on its parasitics and the antenna check
set ::clock_tree_built 1
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/legalize.tcl
source $::env(FLOW_DIR)/hold_skip.tcl
load_stage $::env(INPUT_DB)
free_test_controls
set reports $::env(REPORT_DIR)
set top_layer $::env(ROUTING_TOP_LAYER)

# Layers
# Signals take M2 up to the level's top layer, since M1 holds the cells' pins. The tree keeps to the layers that
# its wire estimate assumed.
set_routing_layers -signal M2-$top_layer -clock $::env(CLOCK_BOTTOM_LAYER)-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $::env(ROUTING_ADJUSTMENT)

# A route with overflow stops the stage here.
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $reports/5_1_congestion.rpt \
  -verbose
estimate_parasitics -global_routing

# Repair on global-route parasitics
# Each repair is followed by a full global route, not an incremental one. The incremental route gave a clock net
# of five gates 47 fF of wire where the full route gave it 17 fF, and the gates' clock then read 690 ps of slew and
# 111 ps of hold miss at FF, which the repair that followed timed against.
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin 10
legalize_placement
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
hold_repair_skip 1
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 30
hold_repair_skip 0

# Timing repair can leave a weak driver on a long routed net, so slew and load are checked once more.
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin 10
legalize_placement
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing

# Antennas
# The kit's technology LEF states no antenna rules, so the check is expected to pass without diodes.
check_antennas -report_file $reports/5_1_antennas.rpt

# Reports
restore_test_controls
report_stage_summary 5_1_grt
report_clock_latency -clocks clk > $reports/5_1_grt_clock.rpt

write_db $::env(OUTPUT_DB)
