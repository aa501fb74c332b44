# Setup and hold ECO on the routed database by threshold swaps
# A cell and its other flavours share footprint and pins, so no wire moves and the routing stays as it is.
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

# Routed parasitics, then the constraints
# The port delays count from the register nearest the mean clock arrival, which the SDC picks when it is read, so
# the extracted wires are read first, as sign-off reads them.
read_db $::env(INPUT_DB)
set reports $::env(REPORT_DIR)
set stem [file rootname $::env(OUTPUT_DB)]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $stem.routed.spef
}
read_constraints $::env(SDC)
set_block_constants
set_flow_parasitics
set_dont_use $::env(DONT_USE_CELLS)

# Other flavour of a cell: one step slower (SLVT to LVT, LVT to RVT) or faster (RVT to LVT, LVT to SLVT)
proc other_master { master direction } {
  set steps [expr { $direction eq "slower" ? {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
                                            : {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} }]
  foreach {from to} $steps {
    if { [string match *$from $master] } {
      set name [string range $master 0 end-[string length $from]]$to
      return [[ord::get_db] findMaster $name]
    }
  }
  return NULL
}

# Slack in the SDC's unit, ps
proc worst_slack_ps { pin side } {
  return [get_property $pin slack_$side]
}

# Swaps along each missing path
# From the endpoint backwards, one cell on each path takes the other flavour, as long as the other check through it
# keeps its margin: setup misses take faster cells while hold keeps ECO_HOLD_MARGIN, then hold misses take slower
# cells while setup keeps ECO_SETUP_MARGIN. Flip-flops, clock cells and macros are left alone. The paths are read
# out before any swap, since a swap updates the timer and leaves the path objects stale (reading them afterwards
# stopped the session in r14).
#
# The SRAMs' data inputs keep ECO_SRAM_SETUP_MARGIN of setup, since the specification asks at least 47 ps of every
# functional SRAM path at SS where the repair stages aim at a few ps for all paths. Their round comes after the hold
# swaps, so that no hold swap takes the margin back, and its swaps keep ECO_HOLD_MARGIN of hold like the others.
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set sram_margin $::env(ECO_SRAM_SETUP_MARGIN)
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [lsearch -exact $::env(SRAM_MASTERS) [[$inst getMaster] getName]] < 0 } {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    lappend sram_pins $pin
  }
}
set log [open $reports/[file tail $stem]_swaps.rpt w]
set swaps_file [open $swap_list w]
set swaps [dict create setup 0 hold 0 sram 0]
foreach {check side other direction margin other_margin} [list setup max min faster $setup_margin $hold_margin \
                                                            hold min max slower $hold_margin $setup_margin \
                                                            sram max min faster $sram_margin $hold_margin] {
  if { $check eq "sram" && ![llength $sram_pins] } {
    puts "sram: no SRAM data input in this design"
    continue
  }
  for { set round 1 } { $round <= 10 } { incr round } {
    if { $check eq "sram" } {
      set ends [find_timing_paths -to $sram_pins -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $margin]
    } else {
      set ends [find_timing_paths -path_delay $side -group_path_count 200 -slack_max $margin]
    }
    puts "$check round $round: [llength $ends] endpoints under $margin ps of [expr { $check eq "hold" ? "hold" : "setup" }] slack"
    if { ![llength $ends] } {
      break
    }
    set paths {}
    foreach path_end $ends {
      set pins {}
      foreach point [lreverse [get_property $path_end points]] {
        set pin [get_property $point pin]
        if { [get_property $pin direction] eq "output" } {
          lappend pins $pin
        }
      }
      lappend paths [list [get_full_name [get_property $path_end endpoint]] $pins]
    }
    set changed 0
    foreach path $paths {
      lassign $path endpoint pins
      foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if { $inst eq "NULL" || [[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
             || [string match clkbuf_* [$inst getName]] } {
          continue
        }
        set master [$inst getMaster]
        set swapped [other_master [$master getName] $direction]
        if { $swapped eq "NULL" } {
          continue
        }
        set before [worst_slack_ps $pin $side]
        $inst swapMaster $swapped
        if { [worst_slack_ps $pin $other] < $other_margin || [worst_slack_ps $pin $side] <= $before } {
          $inst swapMaster $master
          continue
        }
        puts $log [format "%s %s %s -> %s (endpoint %s)" $check [$inst getName] [$master getName] [$swapped getName] $endpoint]
        puts $swaps_file [list [$inst getName] [$master getName] [$swapped getName]]
        dict incr swaps $check
        incr changed
        break
      }
    }
    if { !$changed } {
      break
    }
  }
}
close $log
close $swaps_file
puts "threshold swaps: [dict get $swaps setup] for setup, [dict get $swaps hold] for hold, [dict get $swaps sram] for SRAM inputs"
