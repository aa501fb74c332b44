# Hold ECO on the routed database by threshold swaps
# A cell and its slower flavour share footprint and pins, so no wire moves and the routing stays as it is.
# Extraction drops the router's patches from the database, so this session only finds the swaps, and a second
# one applies them to the routed database as read.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/views.tcl
set swap_list $::env(SWAP_LIST)

# Second session: the swaps on the routed database
if { [info exists ::env(APPLY_SWAPS)] } {
  read_db $::env(INPUT_DB)
  set block [ord::get_db_block]
  set file [open $swap_list]
  foreach line [split [string trim [read $file]] "\n"] {
    if { $line eq "" } {
      continue
    }
    lassign $line name from to
    set inst [$block findInst $name]
    if { $inst eq "NULL" || [[$inst getMaster] getName] ne $from } {
      utl::error FLW 11 "swap list names $name as $from, which the database does not hold"
    }
    $inst swapMaster [[ord::get_db] findMaster $to]
  }
  close $file
  write_db $::env(OUTPUT_DB)
  exit
}

load_stage $::env(INPUT_DB)
set reports $::env(REPORT_DIR)
set stem [file rootname $::env(OUTPUT_DB)]

# Routed parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $stem.routed.spef
}

# Slower flavour of a cell: SLVT to LVT, LVT to RVT
proc slower_master { master } {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if { [string match *$from $master] } {
      set name [string range $master 0 end-[string length $from]]$to
      return [[ord::get_db] findMaster $name]
    }
  }
  return NULL
}

proc worst_slack_ps { pin side } {
  return [expr { 1e12 * [get_property $pin slack_$side] }]
}

# Swaps along each missing path
# From the endpoint backwards, each cell on the path takes its slower flavour as long as setup through it keeps
# the margin. Flip-flops, clock cells and macros are left alone.
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set log [open $reports/5_3_eco_swaps.rpt w]
set swaps_file [open $swap_list w]
set swaps 0
for { set round 1 } { $round <= 10 } { incr round } {
  set ends [find_timing_paths -path_delay min -group_path_count 200 -slack_max [expr { $hold_margin * 1e-12 }]]
  puts "round $round: [llength $ends] endpoints under $hold_margin ps of hold slack"
  if { ![llength $ends] } {
    break
  }
  set changed 0
  foreach path_end $ends {
    set endpoint [get_property $path_end endpoint]
    set points [lreverse [get_property $path_end points]]
    foreach point $points {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      if { $inst eq "NULL" || [[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]] } {
        continue
      }
      set master [$inst getMaster]
      set slower [slower_master [$master getName]]
      if { $slower eq "NULL" } {
        continue
      }
      $inst swapMaster $slower
      if { [worst_slack_ps $pin max] < $setup_margin } {
        $inst swapMaster $master
        continue
      }
      puts $log [format "%s %s -> %s (endpoint %s)" [$inst getName] [$master getName] [$slower getName] \
                   [get_full_name $endpoint]]
      puts $swaps_file [list [$inst getName] [$master getName] [$slower getName]]
      incr swaps
      incr changed
      break
    }
  }
  if { !$changed } {
    break
  }
}
close $log
close $swaps_file
puts "threshold swaps: $swaps"
