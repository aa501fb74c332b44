# Clock gate delay lines balanced on extracted wires
# The clock wire ECO (flow/eco_clock_wires.tcl) sizes its delay lines on global routes, which read the registers
# behind a moved copy about 40 ps early in r28, so those gates got two buffers each too many. Here each gate's
# registers are timed at SS on the extracted
# wires, and a gate early or late against the ungated registers' mean by more than about two thirds of a delay
# buffer gains or loses buffers at the end of its line.
#
# ECO_STEP selects the session: extract, find (the changes into $stem.gates) or apply.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/legalize.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOW_DIR)/via_keepout.tcl
source $::env(FLOW_DIR)/route_rules.tcl
set stem [file rootname $::env(OUTPUT_DB)]
set stage [file tail $stem]
set spef $stem.routed.spef
set reports $::env(REPORT_DIR)
set step $::env(ECO_STEP)
set buffer_ps $::env(CLOCK_DELAY_BUFFER_PS)

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

if { $step eq "extract" } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

# Delay buffers between a gate's clock pin and the tree, the gate's end first
proc delay_stages { gate } {
  set stages {}
  set net [[$gate findITerm CLK] getNet]
  while { 1 } {
    set driver [net_driver $net]
    if { $driver eq "NULL" || ![string match clkbuf_gate_delay_* [[$driver getInst] getName]] } {
      break
    }
    lappend stages [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $stages
}

if { $step eq "find" } {
  set_flow_parasitics
  read_spef $spef
  read_constraints $::env(SDC)
  set_block_constants
  set gated {}
  set gates {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
      foreach net [free_leaf_nets [[$inst findITerm GCLK] getNet]] {
        foreach iterm [$net getITerms] {
          if { [$iterm isInputSignal] } {
            dict set gated [$iterm getInst] 1
          }
        }
      }
    }
  }
  set times {}
  foreach inst [$block getInsts] {
    if { [string match SDF* [[$inst getMaster] getName]] && ![dict exists $gated $inst] } {
      lappend times [clock_arrival_ps [sta_pin [$inst findITerm CLK]]]
    }
  }
  if { ![llength $times] } {
    utl::error FLW 37 "no ungated register was found"
  }
  set target [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set file [open $stem.gates w]
  set added 0
  set removed 0
  foreach gate $gates {
    set arrival [mean_register_arrival_ps [[$gate findITerm GCLK] getNet]]
    set stages [llength [delay_stages $gate]]
    set early [expr { $target - $arrival }]
    set change 0
    if { $early > 16.0 } {
      set change [expr { int(floor(($early + 8.0) / $buffer_ps)) }]
    } elseif { $early < -16.0 && $stages > 0 } {
      set change [expr { -min($stages, int(floor((8.0 - $early) / $buffer_ps))) }]
    }
    if { $change != 0 } {
      puts $file [list [$gate getName] $change [format %.1f $arrival] $stages]
      incr [expr { $change > 0 ? "added" : "removed" }] [expr { abs($change) }]
    }
  }
  close $file
  puts [format "gates against %d ungated registers at %.1f ps: %d delay buffers added, %d removed" \
          [llength $times] $target $added $removed]
  exit
}

if { $step ne "apply" } {
  utl::error FLW 38 "unknown ECO_STEP $step"
}
set top_layer $::env(ROUTING_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock $::env(CLOCK_BOTTOM_LAYER)-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental
set report [open $reports/${stage}.rpt w]
set touched {}
set created {}
set file [open $stem.gates]
set entries [split [string trim [read $file]] "\n"]
close $file
foreach entry $entries {
  if { $entry eq "" } {
    continue
  }
  lassign $entry name change arrival count
  set gate [$block findInst $name]
  if { $gate eq "NULL" } {
    utl::error FLW 39 "gate $name of $stem.gates is not in the database"
  }
  set pin [$gate findITerm CLK]
  set stages [delay_stages $gate]
  if { [llength $stages] != $count } {
    utl::error FLW 40 "gate $name has [llength $stages] delay buffers, $stem.gates counted $count"
  }
  set label gate_delay_[string map {[ _ ] _ . _ \\ {} / _} $name]
  if { $change > 0 } {
    # New stages go at the gate's end of the line, named on from the last one, on the gate's own site and
    # orientation.
    lassign [$gate getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set input [$pin getNet]
    lappend touched $input
    $pin disconnect
    for { set k 1 } { $k <= $change } { incr k } {
      set input [place_clock_buffer ${label}_[expr { $count + $k }] $::env(CLOCK_DELAY_BUFFER) \
                   [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] $input]
      set buffer [[net_driver $input] getInst]
      $buffer setOrient [$gate getOrient]
      dict set created [$buffer getName] 1
    }
    $pin connect $input
  } else {
    foreach buffer [lrange $stages 0 [expr { -$change - 1 }]] {
      set output [[$buffer findITerm Y] getNet]
      set input [[$buffer findITerm A] getNet]
      $pin disconnect
      $pin connect $input
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    lappend touched $input
  }
  puts $report [format "gate   %-50s %6.1f ps, %d delay buffers, %+d" $name $arrival $count $change]
}
close $report

# Nothing to change: the routed wires stand
if { ![llength $touched] } {
  puts "no net touched: the routed database stands"
  write_db $::env(OUTPUT_DB)
  exit
}

# Only the new buffers move in legalization. They are known by name: a destroyed buffer's handle can come back for a
# new one.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $created [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach net [lsort -unique $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
set keepouts [add_gate_via_keepouts]
set released [release_wired_ndrs]
detailed_route \
  -output_drc $reports/${stage}_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
set violations [regexp -all -line {^\s*violation type} [exec cat $reports/${stage}_route_drc.rpt]]
puts "detailed route violations after the gate balance: $violations"
if { $violations > 0 } {
  utl::error FLW 41 "$violations routing violations remain, see $reports/${stage}_route_drc.rpt"
}
restore_ndrs $released
remove_gate_via_keepouts $keepouts
write_db $::env(OUTPUT_DB)
