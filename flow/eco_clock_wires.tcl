# Clock wire ECO on the routed database
# Each tree buffer copy with a load farther than CTS_MAX_WIRE um moves halfway to the centre of its loads, as the
# tree stage now places its copies (copy_long_wire_drivers in flow/clock_tree.tcl), and so does a kind's root that
# kept a lone register that far away (remove_branch_root). With GATE_BALANCE=1, each clock
# gate whose registers arrive early against the ungated registers by more than about two thirds of a delay buffer
# then gets a delay line at its clock pin, as the tree stage balances whole kinds.
#
# ECO_STEP find times the moved copies on global routes and writes the delay lines to $stem.gates. ECO_STEP apply
# makes the same moves and the listed delay lines on the routed database, and routes the touched nets again.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/legalize.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOW_DIR)/via_keepout.tcl
source $::env(FLOW_DIR)/route_rules.tcl
set stem [file rootname $::env(OUTPUT_DB)]
set stage [file tail $stem]
set reports $::env(REPORT_DIR)
set step $::env(ECO_STEP)
set balance [expr { [info exists ::env(GATE_BALANCE)] && $::env(GATE_BALANCE) }]

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_layer $::env(ROUTING_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock $::env(CLOCK_BOTTOM_LAYER)-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $::env(ROUTING_ADJUSTMENT)

# Copies and lone roots on long wires
# A kind's root is named after its kind, and the tree builder's own buffers carry the name of their root net.
# Returns the moved buffers and one report line for each.
proc move_long_wire_copies { max_um } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved {}
  set lines {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set copy [string match clkbuf_copy_* $name]
    set root [expr { [regexp {^clkbuf_.*_(registers|gates)$} $name] && ![string match *clknet_* $name] }]
    if { !$copy && !$root } {
      continue
    }
    if { $root && [llength [lmap iterm [[[$inst findITerm Y] getNet] getITerms] { expr { [$iterm isInputSignal] ? 1 : [continue] } }]] != 1 } {
      continue
    }
    lassign [[$inst findITerm Y] getAvgXY] found out_x out_y
    set xs {}
    set ys {}
    set farthest 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        set farthest [expr { max($farthest, abs($x - $out_x) + abs($y - $out_y)) }]
      }
    }
    if { $farthest <= $max_um * $dbu } {
      continue
    }
    lassign [$inst getLocation] x y
    set new_x [expr { round(($x + [tcl::mathop::+ {*}$xs] / double([llength $xs])) / 2.0) }]
    set new_y [expr { round(($y + [tcl::mathop::+ {*}$ys] / double([llength $ys])) / 2.0) }]
    $inst setLocation $new_x $new_y
    $inst setPlacementStatus PLACED
    lappend moved $inst
    lappend lines [format "%-6s %-24s farthest load %6.1f um, from (%.2f, %.2f) to (%.2f, %.2f)" [expr { $copy ? "copy" : "root" }] $name \
                     [expr { $farthest / double($dbu) }] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] \
                     [expr { $new_x / double($dbu) }] [expr { $new_y / double($dbu) }]]
  }
  return [list $moved $lines]
}

# Only the given cells and the new ones move in legalization.
proc legalize_except { old_insts free } {
  foreach inst $old_insts {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $free $inst] < 0 } {
      $inst setPlacementStatus LOCKED
    }
  }
  legalize_placement
  foreach inst $old_insts {
    if { [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
}

set old_insts [$block getInsts]

# Delay lines for early gates, timed on global routes at the session's corner
if { $step eq "find" } {
  lassign [move_long_wire_copies $::env(CTS_MAX_WIRE)] moved lines
  legalize_except $old_insts $moved
  global_route -congestion_iterations 50
  read_constraints $::env(SDC)
  set_block_constants
  set_flow_parasitics
  estimate_parasitics -global_routing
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
    utl::error FLW 32 "no ungated register was found"
  }
  set target [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set file [open $stem.gates w]
  set buffers 0
  foreach gate $gates {
    set arrival [mean_register_arrival_ps [[$gate findITerm GCLK] getNet]]
    set count [expr { int(floor(($target - $arrival + 8.0) / $::env(CLOCK_DELAY_BUFFER_PS))) }]
    if { $count > 0 } {
      puts $file [list [$gate getName] $count [format %.1f $arrival]]
      incr buffers $count
    }
  }
  close $file
  puts [format "gates against %d ungated registers at %.1f ps: %d delay buffers" [llength $times] $target $buffers]
  exit
}

if { $step ne "apply" } {
  utl::error FLW 33 "unknown ECO_STEP $step"
}
global_route -start_incremental
set report [open $reports/${stage}.rpt w]
lassign [move_long_wire_copies $::env(CTS_MAX_WIRE)] moved lines
set touched {}
foreach inst $moved {
  lappend touched [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
}
foreach line $lines {
  puts $report $line
}

# The delay lines as found
if { $balance } {
  if { ![file exists $stem.gates] } {
    utl::error FLW 34 "$stem.gates is missing: run ECO_STEP find first"
  }
  set file [open $stem.gates]
  set entries [split [string trim [read $file]] "\n"]
  close $file
  foreach entry $entries {
    if { $entry eq "" } {
      continue
    }
    lassign $entry name count arrival
    set gate [$block findInst $name]
    if { $gate eq "NULL" } {
      utl::error FLW 35 "gate $name of $stem.gates is not in the database"
    }
    set pin [$gate findITerm CLK]
    lappend touched [$pin getNet]
    delay_line gate_delay_[string map {[ _ ] _ . _ \\ {} / _} $name] $pin $count $::env(CLOCK_DELAY_BUFFER)
    puts $report [format "gate   %-50s %6.1f ps, %d delay buffers" $name $arrival $count]
  }
}
close $report

# Nothing to change: the routed wires stand
if { ![llength $touched] } {
  puts "no net touched: the routed database stands"
  write_db $::env(OUTPUT_DB)
  exit
}

legalize_except $old_insts $moved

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
puts "detailed route violations after the clock wire ECO: $violations"
if { $violations > 0 } {
  utl::error FLW 36 "$violations routing violations remain, see $reports/${stage}_route_drc.rpt"
}
restore_ndrs $released
remove_gate_via_keepouts $keepouts
write_db $::env(OUTPUT_DB)
