# Repair, legalization and placed timing
source $::env(FLOW_DIR)/views.tcl
load_stage $::env(INPUT_DB)
free_test_controls
set reports $::env(REPORT_DIR)

# Electrical repair
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement

# Setup repair
repair_timing -setup -setup_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports at SS with the SDC's derates and uncertainty
restore_test_controls
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/3_place_setup.rpt
set summary $reports/3_place_summary.rpt
tee -file $summary -quiet {report_worst_slack -max -digits 1}
tee -file $summary -append -quiet {report_tns -digits 1}
tee -file $summary -append -quiet {report_design_area}
tee -file $summary -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

# Threshold mix of the standard cells, held to the 32% SLVT limit later
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt] } {
    dict incr counts $vt
  }
}
set total [expr { [dict get $counts L] + [dict get $counts R] + [dict get $counts SL] }]
set summary_file [open $summary a]
dict for {vt count} $counts {
  puts $summary_file [format "cells %-3s %6d  %5.1f%%" $vt $count [expr { 100.0 * $count / $total }]]
}
close $summary_file
report_cell_usage -file $reports/3_place_cells.rpt

# Layout picture
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/3_place.png

write_db $::env(OUTPUT_DB)
