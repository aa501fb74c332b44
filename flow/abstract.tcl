# Abstract of the partition: LEF and a timing view for one corner
# From the routed database the view carries the tree's insertion delay and the extracted wires. A placed
# database gives an ideal clock and estimated wires, which serve the top until the partition is routed.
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
write_timing_model -library_name tfe_partition $::env(LIB)

# Each input pin but the clock gets the slew limit of the kit's cells (VIEW_INPUT_SLEW_PS, in the view's ps), which
# the model leaves out: without it the top's repair leaves long wires into the partitions unbuffered.
proc add_input_slew_limit { path limit } {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set out {}
  set pin ""
  set count 0
  foreach line $lines {
    lappend out $line
    if { [regexp {^\s*bus\(} $line] } {
      set pin ""
    } elseif { [regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name] } {
      set pin $name
    } elseif { [regexp {^(\s*)direction : input;} $line -> indent] && $pin ne "" && $pin ne "clk" } {
      lappend out "${indent}max_transition : $limit;"
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 19 "$path: no input pin found for the slew limit"
  }
  set file [open $path w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "view: slew limit of $limit ps on $count input pins"
}
add_input_slew_limit $::env(LIB) $::env(VIEW_INPUT_SLEW_PS)

# Insertion delay of the partition's registers at this corner, which the top's spine trees are balanced to
if { [info exists ::env(INSERTION)] && $::env(INSERTION) ne "" } {
  set file [open $::env(INSERTION) w]
  puts $file [format %.1f [mean_clock_arrival clk]]
  close $file
}

if { $::env(LEF) eq "" } {
  exit
}
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# Outputs held constant inside the partition
# The timing view has no arc for them, so the top reads this list and sets them by case analysis.
proc constant_value { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    switch -glob [$master getName] {
      TIELO* { return 0 }
      TIEHI* { return 1 }
      BUF* { return [constant_value [[[$iterm getInst] findITerm A] getNet]] }
    }
  }
  return ""
}

set constants [open $::env(CONSTANTS) w]
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL" } {
    set value [constant_value [$bterm getNet]]
    if { $value ne "" } {
      puts $constants "[$bterm getName] $value"
    }
  }
}
close $constants
