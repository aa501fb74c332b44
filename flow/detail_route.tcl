# Detailed route along the global guides
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/via_keepout.tcl
read_db $::env(INPUT_DB)
set reports $::env(REPORT_DIR)
set top_layer $::env(ROUTING_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock $::env(CLOCK_BOTTOM_LAYER)-$top_layer

set keepouts [add_gate_via_keepouts]
detailed_route \
  -output_drc $reports/5_2_route_drc.rpt \
  -output_maze $reports/5_2_route_maze.log \
  -droute_end_iter 64 \
  -drc_report_iter_step 5 \
  -verbose 1

# The router's own markers and antennas, counted for the run record
check_antennas -report_file $reports/5_2_antennas.rpt
if { ![file exists $reports/5_2_route_drc.rpt] } {
  utl::error FLW 7 "the router wrote no violation report"
}
set violations [regexp -all -line {^\s*violation type} [exec cat $reports/5_2_route_drc.rpt]]
puts "detailed route violations: $violations"
if { $violations > 0 } {
  utl::error FLW 8 "$violations routing violations remain, see $reports/5_2_route_drc.rpt"
}

remove_gate_via_keepouts $keepouts
write_db $::env(OUTPUT_DB)
