# Placement-level abstract of the partition: LEF and a timing view for one corner
source $::env(FLOW_DIR)/views.tcl
load_stage $::env(INPUT_DB)
estimate_parasitics -placement

# The clock is still ideal here, so the view carries no insertion delay. It serves the top until the
# partition's tree is built.
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(LIB)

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
