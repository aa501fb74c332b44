# Timing-driven global placement
source $::env(FLOW_DIR)/views.tcl
load_stage $::env(INPUT_DB)

# Every endpoint must carry a constraint, as the SDC is written, before the placer weighs timing.
utl::teeStringBegin
check_setup -unconstrained_endpoints
set unconstrained [utl::teeStringEnd]
if { [string trim $unconstrained] ne "" } {
  utl::error FLW 2 "unconstrained endpoints: [string trim $unconstrained]"
}
free_test_controls

# Cells get a site of padding on each side for pin access.
global_placement \
  -timing_driven \
  -density $::env(PLACE_DENSITY) \
  -pad_left 1 \
  -pad_right 1

write_db $::env(OUTPUT_DB)
