# Timing summary of a stage at one corner, as sign-off times it: one corner a session, extracted parasitics
# once routed
if { $::env(CLOCK_TREE_BUILT) } {
  set ::clock_tree_built 1
}
source $::env(FLOW_DIR)/views.tcl
read_db $::env(INPUT_DB)
set_flow_parasitics
if { $::env(SPEF) ne "" } {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
read_constraints $::env(SDC)
set_block_constants

report_stage_summary $::env(STAGE)
if { $::env(CLOCK_TREE_BUILT) } {
  report_clock_latency -clocks [get_clocks *] > $::env(REPORT_DIR)/$::env(STAGE)_clock.rpt
}
