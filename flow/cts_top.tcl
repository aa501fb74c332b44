# Engine clock: the spine trunk to the four pair taps, spine trees balanced to the partitions, the APB tree
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/legalize.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
load_stage $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORT_DIR)

# Partition insertion delay at SS, measured on the routed partition from its clock pin to its registers' mean
set file [open $::env(BLOCK_INSERTION)]
set partition_insertion [string trim [read $file]]
close $file

# Pair geometry
# Pair k holds u_part{2k} (west) and u_part{2k+1} (east). Their clock pins face each other across the spine at
# the pair's mid-height, so the pair's tap sits on the spine's centre line between them.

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
# From the south-end port up the centre line to the spine's centre, then one split north and south and a split
# again to the two taps of each half, with a buffer at least every CLOCK_TRUNK_SPAN um. Every tap is then the same
# distance and the same number of stages from the port. Spans of 75 um took 41 ps a stage at SS in r13, most of it
# the buffer's own delay, so the spans are twice as long. The first buffer sits at the port, whose driver would
# otherwise bring a 200 ps slew to the first span's end.
# The rising trunk runs CLOCK_TRUNK_OFFSET um west of the centre line, which the south branch runs back down. On one
# line the router laid them side by side, and their coupling, which the timer counts as grounded capacitance, made
# the south branch's wires slower than the north's: in r17 the south taps arrived 26 to 35 ps after the north ones
# at SS, where the tree stage had them within 3.6 ps (the north half has no rising trunk beside it). South of the
# directory SRAMs' top edge the spine's channel between them is 12 um wide, which bounds the offset. The rising
# spans then join their buffers straight, and the centre's net runs from its stub down the centre line. The branch
# buffers sit the offset nearer the centre, so the centre's net, stub included, is no longer than in r17: the tree
# builder's wire repair takes a span about 5 um longer as too long.
set trunk_master $::env(CLOCK_TRUNK_BUFFER)
set span $::env(CLOCK_TRUNK_SPAN)
set rise_x [expr { $centre_x - $::env(CLOCK_TRUNK_OFFSET) }]
set net [place_clock_buffer trunk_0 $trunk_master $rise_x [expr { $port_y + 3.0 }] $clock_net]
set stages [expr { int(ceil(($centre_y - $port_y) / $span)) }]
for { set stage 1 } { $stage <= $stages } { incr stage } {
  set y [expr { $port_y + ($centre_y - $port_y) * $stage / $stages }]
  set net [place_clock_buffer trunk_$stage $trunk_master $rise_x $y $net]
}
set centre $net
set branches [dict create]
foreach {side y} [list south $south_y north $north_y] {
  set input $centre
  set repeaters [expr { int(ceil(abs($y - $centre_y) / $span)) - 1 }]
  for { set stage 1 } { $stage <= $repeaters } { incr stage } {
    set input [place_clock_buffer ${side}_repeater_$stage $trunk_master $centre_x \
                 [expr { $centre_y + ($y - $centre_y) * $stage / ($repeaters + 1) }] $input]
  }
  set branch_y [expr { $y + ($y < $centre_y ? 1 : -1) * $::env(CLOCK_TRUNK_OFFSET) }]
  dict set branches $side [place_clock_buffer ${side}_branch $trunk_master $centre_x $branch_y $input]
}
set taps {}
for { set pair 0 } { $pair < 4 } { incr pair } {
  set side [expr { $pair < 2 ? "south" : "north" }]
  set tap [place_clock_buffer tap_$pair $trunk_master $centre_x [lindex $tap_y $pair] [dict get $branches $side]]
  [dict get $partition_pins [expr { 2 * $pair }]] connect $tap
  [dict get $partition_pins [expr { 2 * $pair + 1 }]] connect $tap
  lappend taps $tap
}

# The trunk is final as placed, so the tree builder's wire repair and the later repairs leave it alone. Set only
# after the tree in r17, it got no repeater there by chance; with the rising trunk offset, the builder put a
# BUFx12f into a rising span and another at the centre, which made the north taps 25 ps later than the south.
# The tap nets follow once the spine's trees and delay lines hang on them, since the database connects nothing to a
# net that is not to be touched.
proc trunk_nets { pattern } {
  return [lmap net [[ord::get_db_block] getNets] {
    expr { [regexp "^clknet_($pattern)\$" [$net getName]] ? $net : [continue] }
  }]
}

# Spacing rule on the trunk
# With the rising trunk moved aside, the r19 routing laid signal wires beside the south branch in the directory
# SRAMs' channel: 19.4 fF of its 32.6 fF was coupling to two data nets, against 0.5 fF on the north branch, and the
# south taps still came 28 ps after the north ones at SS. Wider spacing keeps neighbours a track or more away; five
# times the spacing on M6 and M7 overflowed global routing on M7 (123 gcell overflows), three times is set.
# The width stays, since the kit allows no double width on M6 and M7 (their width table jumps from 32 to 160 nm).
create_ndr -name clock_trunk -spacing $::env(CLOCK_TRUNK_SPACING)
foreach net [concat [list $clock_net] [trunk_nets {trunk_\d+|(south|north)_(repeater_\d+|branch)|tap_\d}]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach net [concat [list $clock_net] [trunk_nets {trunk_\d+|(south|north)_(repeater_\d+|branch)}]] {
  set_dont_touch [get_nets [$net getName]]
}

# Spine sinks by pair
# Each register, clock gate and directory SRAM joins the tap nearest in height. As in the partition, registers,
# gates and gates with split branches get trees of their own from the tap, and the SRAMs hang on the registers'
# tree. A gate whose registers spread wider than CTS_TOP_GATE_SPAN um is split too, since the spine's clock nets
# climb to M6 and M7 at every sink: a hash row's gate with 16 registers over 56 um read 84.5 ps of clock slew at TT
# in r15, against 60 ps.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set spine_sinks [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] eq "tfe_partition" } {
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
set pair_kinds [dict create]
set pair_roots [dict create]
set all_roots {}
for { set pair 0 } { $pair < 4 } { incr pair } {
  set pins [expr { [dict exists $spine_sinks $pair] ? [dict get $spine_sinks $pair] : {} }]
  set kinds [dict create registers {} gates {} split_gates {} srams {}]
  foreach iterm $pins {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] } {
      dict lappend kinds srams $iterm
    } elseif { [string match ICG* [$master getName]] } {
      set loads 0
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        incr loads [$load isInputSignal]
      }
      set wide [expr { $loads >= 4 && [gate_span_um $inst] > $::env(CTS_TOP_GATE_SPAN) }]
      dict lappend kinds [expr { $loads > $::env(CTS_GATE_FANOUT) || $wide ? "split_gates" : "gates" }] $iterm
      $inst swapMaster $gate_master
    } else {
      dict lappend kinds registers $iterm
    }
  }
  foreach iterm [dict get $kinds split_gates] {
    split_gated_branch [$iterm getInst] $::env(CTS_GATE_FANOUT) $::env(CTS_GATED_BUFFER) $::env(CTS_TOP_GATE_SPAN)
  }
  set roots [sink_roots [lindex $taps $pair] spine_$pair $centre_x [lindex $tap_y $pair] $kinds $::env(CTS_ROOT_BUFFER)]
  dict set pair_kinds $pair $kinds
  dict set pair_roots $pair $roots
  set all_roots [concat $all_roots $roots]
}
legalize_placement

# Spine and APB trees
# The APB clock's gates keep their place on its net, and their branches are listed, since only listed nets get a
# tree below the trunk. The names go as one plain string, so the escaped brackets in them reach the database
# lookup unchanged.
set apb_net [[$block findBTerm apb_clk] getNet]
set apb_gated {}
foreach iterm [$apb_net getITerms] {
  set inst [$iterm getInst]
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend apb_gated [[[$inst findITerm GCLK] getNet] getName]
  }
}
estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets [join [concat [lmap net $all_roots { $net getName }] $apb_gated [list [$apb_net getName]]]] \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -repair_clock_nets
set_propagated_clock [all_clocks]
for { set pair 0 } { $pair < 4 } { incr pair } {
  set roots [lmap net [dict get $pair_roots $pair] { remove_branch_root $net }]
  dict set pair_roots $pair $roots
  if { ![llength $roots] } {
    puts "pair $pair: no spine sinks"
    continue
  }
  hang_macro_clocks [lindex $roots 0] [dict get $pair_kinds $pair srams]
  # The roots keep their loads, since a copy of a root would sit ahead of the delay line that the kind gets below
  # (a lone spine register in r15 moved to such a copy, and its kind then read no arrival).
  set nets [tree_nets $roots]
  puts "pair $pair: driver copies on long tree wires: [copy_long_wire_drivers [lrange $nets [llength $roots] end] $::env(CTS_MAX_WIRE)]"
}
legalize_placement
estimate_parasitics -placement

# Delay lines
# The spine's registers of a pair should arrive one partition insertion after the tap, as the partitions' own
# registers do. A line of delay buffers ahead of each kind's tree closes the gap, never below a branch point, so a
# spine register and a partition register share the trunk down to the tap. The ungated registers aim
# CLOCK_SPINE_LAG_PS later: in r28 the spine's registers met the partitions' here on estimated wires and came out
# 33 ps before them at SS and 35 ps at FF on the routed extraction, and their mean is the reference of every port.
set line_buffer $::env(CLOCK_DELAY_BUFFER)
set buffer_delay $::env(CLOCK_DELAY_BUFFER_PS)
set spine_lag $::env(CLOCK_SPINE_LAG_PS)
set report [open $reports/4_1_tree_trunk.rpt w]
for { set pair 0 } { $pair < 4 } { incr pair } {
  set tap_arrival [clock_arrival_ps [sta_pin [dict get $partition_pins [expr { 2 * $pair }]]]]
  set target [expr { $tap_arrival + $partition_insertion }]
  set kinds [dict get $pair_kinds $pair]
  set index 0
  foreach kind {registers gates split_gates} {
    if { ![llength [dict get $kinds $kind]] } {
      continue
    }
    set net [lindex [dict get $pair_roots $pair] $index]
    incr index
    set arrival [expr { $kind eq "registers" ? [mean_register_arrival_ps $net] : [mean_gated_arrival_ps [dict get $kinds $kind]] }]
    set lag [expr { $kind eq "registers" ? $spine_lag : 0.0 }]
    set count [expr { max(0, int(floor(($target + $lag - $arrival + 8.0) / $buffer_delay))) }]
    if { $count > 0 } {
      delay_line spine_${pair}_${kind}_delay [[[net_driver $net] getInst] findITerm A] $count $line_buffer
    }
    puts $report [format "pair %d %-12s tap %.1f ps, partition registers %.1f ps, spine %.1f ps before the line, %d delay buffers" \
                    $pair $kind $tap_arrival $target $arrival $count]
  }
}
legalize_placement
estimate_parasitics -placement
for { set pair 0 } { $pair < 4 } { incr pair } {
  set tap_arrival [clock_arrival_ps [sta_pin [dict get $partition_pins [expr { 2 * $pair }]]]]
  set kinds [dict get $pair_kinds $pair]
  set index 0
  foreach kind {registers gates split_gates} {
    if { ![llength [dict get $kinds $kind]] } {
      continue
    }
    set net [lindex [dict get $pair_roots $pair] $index]
    incr index
    set arrival [expr { $kind eq "registers" ? [mean_register_arrival_ps $net] : [mean_gated_arrival_ps [dict get $kinds $kind]] }]
    puts $report [format "pair %d %-12s after the line: partition registers %.1f ps, spine %.1f ps" $pair $kind \
                    [expr { $tap_arrival + $partition_insertion }] $arrival]
  }
}
close $report
puts [exec cat $reports/4_1_tree_trunk.rpt]

foreach net [trunk_nets {tap_\d}] {
  set_dont_touch [get_nets [$net getName]]
}

report_clock_spread "tree"
report_clock_latency -clocks [get_clocks *] > $reports/4_1_tree_clock.rpt
write_clock_picture_data $reports/4_1_tree_clock.txt

write_db $::env(OUTPUT_DB)
