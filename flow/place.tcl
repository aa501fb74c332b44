# Repair, legalization and placed timing
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/legalize.tcl
load_stage $::env(INPUT_DB)
free_test_controls
set reports $::env(REPORT_DIR)

# Electrical repair
buffer_bare_ports $::env(PORT_BUFFER)
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
legalize_placement
estimate_parasitics -placement

# Setup repair
repair_timing -setup -setup_margin 10
legalize_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports with the SDC's derates and uncertainty
restore_test_controls
report_stage_summary 3_place
report_cell_usage -file $reports/3_place_cells.rpt

# Layout picture
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/3_place.png

write_db $::env(OUTPUT_DB)
