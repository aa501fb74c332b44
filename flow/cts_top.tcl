# Engine clock: the spine trunk to the four pair taps, spine trees balanced to the partitions, the APB tree
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
load_stage $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORT_DIR)

# Partition insertion delay at SS, measured on the routed partition from its clock pin to its registers' mean
set file [open $::env(BLOCK_INSERTION)]
set partition_insertion [string trim [read $file]]
close $file

# Clock nets of the free-running tree from a net down, in walking order: the net itself, the nets below each buffer
# or inverter on it, and so on to the leaves
proc free_tree_nets { root } {
  set tree {}
  set nets [list $root]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend tree $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match {BUF*} $master] || [string match {INV*} $master] } {
        set output [[$inst getFirstOutput] getNet]
        if { $output ne "NULL" } {
          lappend nets $output
        }
      }
    }
  }
  return $tree
}

# Clock gates moved up their tree
# A gate's branch adds the gate and a tree of its own below a leaf of the free-running tree, so its registers
# arrived 50 to 110 ps after the free ones at the top (r10 and its rebuild). Each gate below a net whose registers are
# later than the target by more than half a step is fed instead from the net of the tree (delay line included) whose
# arrival lies closest to its own less the lateness and less the delay of a lead buffer. The gates that share such a
# net get one lead buffer beside that net's driver, which then sees one pin more: hung on the tree's nets directly,
# 30 gates slowed the net they joined by 60 ps, and a lead buffer at the gates' centre, 30 um from a delay line,
# slowed the line's registers by 32 ps. A lead buffer that leaves its gates' registers no nearer the target is taken
# back. The nets' arrivals are read at their drivers.
proc advance_clock_gates { name line_start root target step master lead_ps } {
  set candidates {}
  foreach net [free_tree_nets $line_start] {
    set driver [net_driver $net]
    if { $driver ne "NULL" } {
      lappend candidates [list $net [clock_arrival_ps [sta_pin $driver]]]
    }
  }
  set leaves [lmap net [free_leaf_nets $root] { $net getName }]
  set moves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if { $net eq "NULL" } {
      continue
    }
    set on_tree 0
    foreach candidate $candidates {
      if { [[lindex $candidate 0] getName] eq [$net getName] } {
        set on_tree 1
        break
      }
    }
    if { !$on_tree } {
      continue
    }
    set late [expr { [mean_register_arrival_ps [[$inst findITerm GCLK] getNet]] - $target }]
    if { $late <= $step / 2.0 } {
      continue
    }
    set wanted [expr { [clock_arrival_ps [sta_pin $clock_pin]] - $late - $lead_ps }]
    set best ""
    foreach candidate $candidates {
      lassign $candidate candidate_net arrival
      if { $best eq "" || abs($arrival - $wanted) < abs([lindex $best 1] - $wanted) } {
        set best $candidate
      }
    }
    dict lappend moves [[lindex $best 0] getName] $inst
    puts [format "clock gate %s: %.1f ps late, to a lead buffer on %s" [$inst getName] $late [[lindex $best 0] getName]]
  }
  # One lead buffer for the gates that share a net, at their centre, so the tree's own nets take one load each
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  dict for {net_name insts} $moves {
    set net [$block findNet $net_name]
    lassign [[net_driver $net] getAvgXY] found x y
    set lead [place_clock_buffer gate_lead_[string map {[ _ ] _ . _ \\ {}} $name]_$count $master \
                [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] $net]
    set before 0.0
    set origins {}
    foreach inst $insts {
      set before [expr { $before + abs([mean_register_arrival_ps [[$inst findITerm GCLK] getNet]] - $target) }]
      set clock_pin [$inst findITerm CLK]
      lappend origins [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $lead
    }
    # A group is kept only if its registers come out nearer the target than before
    estimate_parasitics -placement
    set after 0.0
    foreach inst $insts {
      set after [expr { $after + abs([mean_register_arrival_ps [[$inst findITerm GCLK] getNet]] - $target) }]
    }
    if { $after >= $before } {
      foreach inst $insts origin $origins {
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $origin
      }
      set buffer [[net_driver $lead] getInst]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $lead
      puts [format "lead buffer on %s taken back: %d gates %.1f ps from the target on average, %.1f before" \
              $net_name [llength $insts] [expr { $after / [llength $insts] }] [expr { $before / [llength $insts] }]]
      estimate_parasitics -placement
      continue
    }
    puts [format "lead buffer on %s kept: %d gates %.1f ps from the target on average, %.1f before" \
            $net_name [llength $insts] [expr { $after / [llength $insts] }] [expr { $before / [llength $insts] }]]
    incr count
  }
  return $count
}

# Pair geometry
# Pair k holds u_part{2k} (west) and u_part{2k+1} (east). Their clock pins face each other across the spine at
# the pair's mid-height, so the pair's tap sits on the spine's centre line between them.
proc centre_um { box } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set partition_pins [dict create]
foreach iterm [macro_clock_pins $clock_net] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] eq "tfe_partition" } {
    regexp {(\d+)$} [$inst getName] -> index
    dict set partition_pins $index $iterm
  }
}
if { [dict size $partition_pins] != 8 } {
  utl::error FLW 10 "expected 8 partition clock pins on clk, found [dict size $partition_pins]"
}
set tap_y {}
set spine_x {}
for { set pair 0 } { $pair < 4 } { incr pair } {
  lassign [[dict get $partition_pins [expr { 2 * $pair }]] getAvgXY] found west_x west_y
  lassign [[dict get $partition_pins [expr { 2 * $pair + 1 }]] getAvgXY] found east_x east_y
  lappend tap_y [expr { ($west_y + $east_y) / 2.0 / $dbu }]
  lappend spine_x [expr { ($west_x + $east_x) / 2.0 / $dbu }]
}
set centre_x [expr { ([tcl::mathop::+ {*}$spine_x]) / 4.0 }]
set centre_y [expr { ([lindex $tap_y 1] + [lindex $tap_y 2]) / 2.0 }]
set south_y [expr { ([lindex $tap_y 0] + [lindex $tap_y 1]) / 2.0 }]
set north_y [expr { ([lindex $tap_y 2] + [lindex $tap_y 3]) / 2.0 }]
lassign [centre_um [$clock_port getBBox]] port_x port_y
puts [format "spine centre line %.2f um, taps at %s um" $centre_x [lmap y $tap_y { format %.2f $y }]]

# Every sink leaves the port net
# Partition pins go on the taps, the spine's own sinks on a tree below the tap of their pair.
set sinks {}
foreach iterm [$clock_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}

# Trunk
# From the south-end port up the centre line to the spine's centre, with a buffer every 75 um or less, then one
# split north and south, a repeater halfway along each branch and a split again to the two taps of each half.
# Every tap is then the same distance and the same number of stages from the port.
set trunk_master $::env(CLOCK_TRUNK_BUFFER)
set stages [expr { int(ceil(($centre_y - $port_y) / 75.0)) }]
set net $clock_net
for { set stage 1 } { $stage <= $stages } { incr stage } {
  set y [expr { $port_y + ($centre_y - $port_y) * $stage / $stages }]
  set net [place_clock_buffer trunk_$stage $trunk_master $centre_x $y $net]
}
set centre $net
set half_branch [expr { ($north_y - $centre_y) / 2.0 }]
set branches [dict create]
foreach {side y sign} [list south $south_y -1 north $north_y 1] {
  set repeater [place_clock_buffer ${side}_repeater $trunk_master $centre_x \
                  [expr { $centre_y + $sign * $half_branch }] $centre]
  dict set branches $side [place_clock_buffer ${side}_branch $trunk_master $centre_x $y $repeater]
}
set taps {}
for { set pair 0 } { $pair < 4 } { incr pair } {
  set side [expr { $pair < 2 ? "south" : "north" }]
  set tap [place_clock_buffer tap_$pair $trunk_master $centre_x [lindex $tap_y $pair] [dict get $branches $side]]
  [dict get $partition_pins [expr { 2 * $pair }]] connect $tap
  [dict get $partition_pins [expr { 2 * $pair + 1 }]] connect $tap
  lappend taps $tap
}

# Spine sinks by pair
# Each register, clock gate and directory SRAM joins the tap nearest in height. Its tree hangs below a delay line
# from the tap, sized after the tree is built so that the spine registers match the partitions' insertion.
set spine_roots {}
set spine_sinks [dict create]
foreach iterm $sinks {
  if { [[[$iterm getInst] getMaster] getName] eq "tfe_partition" } {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set pair 0
  for { set k 1 } { $k < 4 } { incr k } {
    if { abs($y / double($dbu) - [lindex $tap_y $k]) < abs($y / double($dbu) - [lindex $tap_y $pair]) } {
      set pair $k
    }
  }
  dict lappend spine_sinks $pair $iterm
}
set sram_pins {}
for { set pair 0 } { $pair < 4 } { incr pair } {
  set root [place_clock_buffer spine_$pair $trunk_master $centre_x [lindex $tap_y $pair] [lindex $taps $pair]]
  foreach iterm [expr { [dict exists $spine_sinks $pair] ? [dict get $spine_sinks $pair] : {} }] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      lappend sram_pins [list $root $iterm]
    } else {
      $iterm connect $root
    }
  }
  lappend spine_roots $root
}

detailed_placement

# Spine and APB trees
# Clock gates' branches are listed, since only listed nets get a tree below the trunk. The names go as one
# plain string, so the escaped brackets in them reach the database lookup unchanged.
set gated {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gated [[[$inst findITerm GCLK] getNet] getName]
  }
}
set apb_net [[$block findBTerm apb_clk] getNet]
estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets [join [concat [lmap net $spine_roots { $net getName }] $gated [list [$apb_net getName]]]] \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) \
  -repair_clock_nets
foreach pair_pin $sram_pins {
  lassign $pair_pin root iterm
  hang_macro_clocks $root [list $iterm]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay lines
# Spine registers of a pair should arrive one partition insertion after the tap, as the partition's own
# registers do. The line ahead of each spine tree takes whole buffers of the trunk's type to close the gap.
set line_buffer $::env(CLOCK_DELAY_BUFFER)
set buffer_delay $::env(CLOCK_DELAY_BUFFER_PS)
set report [open $reports/4_cts_trunk.rpt w]
for { set pair 0 } { $pair < 4 } { incr pair } {
  set tap [sta_pin [dict get $partition_pins [expr { 2 * $pair }]]]
  set tap_arrival [clock_arrival_ps $tap]
  set root [lindex $spine_roots $pair]
  set spine_arrival [mean_register_arrival_ps $root]
  set gap [expr { $tap_arrival + $partition_insertion - $spine_arrival }]
  set count [expr { max(0, int(round($gap / $buffer_delay))) }]
  delay_line spine_${pair}_delay [[[net_driver $root] getInst] findITerm A] $count $line_buffer
  puts $report [format "pair %d: tap %.1f ps, partition registers %.1f ps, spine registers %.1f ps before the line, %d delay buffers" \
                  $pair $tap_arrival [expr { $tap_arrival + $partition_insertion }] $spine_arrival $count]
}
detailed_placement
estimate_parasitics -placement

# Clock gates of each pair's spine tree move up the tree and its line, so their registers also arrive with the
# partitions' own
for { set pair 0 } { $pair < 4 } { incr pair } {
  set tap_arrival [clock_arrival_ps [sta_pin [dict get $partition_pins [expr { 2 * $pair }]]]]
  set root [lindex $spine_roots $pair]
  set line_start [[[[net_driver $root] getInst] findITerm A] getNet]
  while { [string match clknet_spine_${pair}_delay_* [$line_start getName]] } {
    set line_start [[[[net_driver $line_start] getInst] findITerm A] getNet]
  }
  set moved [advance_clock_gates spine_$pair $line_start $root [expr { $tap_arrival + $partition_insertion }] $buffer_delay \
               $::env(CTS_ROOT_BUFFER) 20.0]
  puts $report [format "pair %d: %d lead buffers for its late clock gates" $pair $moved]
}
estimate_parasitics -placement
for { set pair 0 } { $pair < 4 } { incr pair } {
  set tap_arrival [clock_arrival_ps [sta_pin [dict get $partition_pins [expr { 2 * $pair }]]]]
  puts $report [format "pair %d after the line: partition registers %.1f ps, spine registers %.1f ps" $pair \
                  [expr { $tap_arrival + $partition_insertion }] [mean_register_arrival_ps [lindex $spine_roots $pair]]]
}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    puts $report [format "clock gate %s: registers %.1f ps" [$inst getName] \
                    [mean_register_arrival_ps [[$inst findITerm GCLK] getNet]]]
  }
}
close $report
puts [exec cat $reports/4_cts_trunk.rpt]

# The trunk is final as placed, so the repairs leave it alone.
set trunk_nets [concat [list $clock_net] [lmap net [$block getNets] {
  expr { [regexp {^clknet_(trunk_\d+|(south|north)_(repeater|branch)|tap_\d)$} [$net getName]] ? $net : [continue] }
}]]
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_block_constants
free_test_controls
estimate_parasitics -placement

# Setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 30
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
restore_test_controls
report_clock_latency -clocks [get_clocks *] > $reports/4_cts_clock.rpt
report_stage_summary 4_cts

write_db $::env(OUTPUT_DB)
