# Timing views, constraints and parasitic settings for a stage session
set_thread_count $::env(NUM_THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# One corner a session: SS unless the stage names another.
set corner_libs [expr { [info exists ::env(CORNER_LIBS)] ? $::env(CORNER_LIBS) : $::env(SLOW_LIBS) }]
foreach lib [concat $corner_libs $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty $lib
}

# Constraints
# Any warning while the SDC is read (an object that matches nothing, an unknown clock) stops the stage.
proc read_constraints { sdc } {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  if { [regexp -line {^.*(WARNING|ERROR) STA-[0-9]+.*$} $log line] } {
    utl::error FLW 1 "$sdc: $line"
  }
}

# Wire parasitics
# Clock nets are estimated on M5, where the tree is routed, instead of the platform's blended 51 ohm/um.
proc set_flow_parasitics { } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc load_stage { db } {
  read_db $db
  read_constraints $::env(SDC)
  set_block_constants
  set_flow_parasitics
  set_dont_use $::env(DONT_USE_CELLS)
}

# Partition outputs that its abstract lists as constant, which flat timing sees through the tie cells
proc set_block_constants { } {
  if { ![info exists ::env(BLOCK_CONSTANTS)] || $::env(BLOCK_CONSTANTS) eq "" } {
    return
  }
  set constants [dict create]
  set file [open $::env(BLOCK_CONSTANTS)]
  foreach line [split [read $file] "\n"] {
    if { [llength $line] == 2 } {
      dict set constants [lindex $line 0] [lindex $line 1]
    }
  }
  close $file
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == tfe_partition" *]] {
    set port [get_property $pin lib_pin_name]
    if { [dict exists $constants $port] } {
      set_case_analysis [dict get $constants $port] $pin
    }
  }
}

# Test controls for optimization
# The flow frees scan_en and test_mode, so the scan enable's fanout is buffered and shift paths get repaired.
# Sign-off's modes hold them by case analysis. Freed, they are timed as spine inputs at 45% of the core period.
proc free_test_controls { } {
  set period [get_property [get_clocks clk] period]
  foreach port [get_ports -quiet {scan_en test_mode}] {
    unset_case_analysis $port
    set_input_delay -clock clk -max [expr { 0.45 * $period }] $port
    set_input_delay -clock clk -min 0 $port
  }
}

# Functional mode again for reports: scan and test mode off, as the SDC holds them
proc restore_test_controls { } {
  foreach port [get_ports -quiet {scan_en test_mode}] {
    set_case_analysis 0 $port
  }
}
