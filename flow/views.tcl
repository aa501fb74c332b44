# Timing views, constraints and parasitic settings for a stage session
set_thread_count $::env(NUM_THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# One corner a session, SS unless the stage names another. Repair stages load SS and FF together (CORNERS set),
# each with the SRAMs' typical views and the partition's own view of that corner.
proc env_list { name } {
  return [expr { [info exists ::env($name)] ? $::env($name) : {} }]
}

if { [env_list CORNERS] ne "" } {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    set kind [string toupper $corner]
    foreach lib [concat [env_list ${kind}_LIBS] $::env(MACRO_LIBS) [env_list BLOCK_${kind}_LIBS]] {
      read_liberty -corner $corner $lib
    }
  }
} elseif { [env_list CORNER_LIBS] ne "" } {
  foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS) [env_list CORNER_BLOCK_LIBS]] {
    read_liberty $lib
  }
} else {
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) [env_list BLOCK_SLOW_LIBS]] {
    read_liberty $lib
  }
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
# A stage run by hand takes the partition's clock layers.
if { ![info exists ::env(CLOCK_WIRE_LAYER)] } {
  set ::env(CLOCK_WIRE_LAYER) M5
}
if { ![info exists ::env(CLOCK_BOTTOM_LAYER)] } {
  set ::env(CLOCK_BOTTOM_LAYER) M4
}

# Clock nets are estimated on the layer where the level routes its tree, instead of the platform's blended 51 ohm/um.
proc set_flow_parasitics { } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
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
# Once the tree is built they count from the registers' mean clock arrival, like every other port.
proc free_test_controls { } {
  set period [get_property [get_clocks clk] period]
  set outside [at_mean_arrival clk]
  foreach port [get_ports -quiet {scan_en test_mode}] {
    unset_case_analysis $port
    set_input_delay {*}$outside -max [expr { 0.45 * $period }] $port
    set_input_delay {*}$outside -min 0 $port
  }

  # The enable settles long before shift starts and shift runs at 5 ns, so only hold is repaired on its fanout.
  # Setup at the functional period would only size up its buffer tree toward every clock gate.
  set_false_path -setup -from [get_ports -quiet {scan_en test_mode}]
}

# Port buffers
# buffer_ports skips ports under case analysis, and repair leaves a short port net alone, so a port can meet a flop
# or a gate directly. Every such port gets a buffer of its own: an input ahead of all its loads, an output behind
# its driver.
proc buffer_bare_ports { master } {
  set block [ord::get_db_block]
  set count 0
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set bterm [$block findBTerm [get_full_name $port]]
    if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
      continue
    }
    set net [get_nets [[$bterm getNet] getName]]
    set direction [get_property $port direction]
    set side [expr { $direction eq "input" ? "input" : "output" }]
    set bare 0
    foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == $side"]] {
      set lib_cell [get_lib_cells -of_objects $cell]
      if { ![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter] } {
        set bare 1
      }
    }
    if { !$bare } {
      continue
    }
    if { $direction eq "input" } {
      insert_buffer -buffer_cell $master -net $net -buffer_name port_buffer_ -net_name port_net_
    } else {
      insert_buffer -buffer_cell $master -net $net -load_pins $port -buffer_name port_buffer_ -net_name port_net_
    }
    incr count
  }
  puts "port buffers: $count"
}

# Functional mode again for reports: scan and test mode off, as the SDC holds them
proc restore_test_controls { } {
  foreach port [get_ports -quiet {scan_en test_mode}] {
    set_case_analysis 0 $port
  }
}

# Stage summary
# Slack at every corner the session holds, area, the threshold mix of logic cells (held to the 32% SLVT limit
# later, fill and taps left out) and the electrical checks, with the worst paths beside it.
proc report_stage_summary { stage } {
  set reports $::env(REPORT_DIR)
  set summary $reports/${stage}_summary.rpt
  set file [open $summary w]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set values {}
    foreach side {max min} {
      lappend values [expr { 1e12 * [sta::worst_slack_scene $scene $side] }]
      lappend values [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene $side] }]
    }
    puts $file [format "%-8s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $name {*}$values]
  }
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {^(FILLER|TAPCELL|DECAP)} $master] } {
      continue
    }
    if { [regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] } {
      dict incr counts $vt
    }
  }
  set total [expr { [dict get $counts L] + [dict get $counts R] + [dict get $counts SL] }]
  dict for {vt count} $counts {
    puts $file [format "cells %-3s %6d  %5.1f%%" $vt $count [expr { 100.0 * $count / $total }]]
  }
  close $file
  tee -file $summary -append -quiet {report_design_area}
  tee -file $summary -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout}
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_hold.rpt
  puts [exec cat $summary]
}
