# Partition clock tree: a root at the clock pin, separate trees for registers and clock gates from the core's
# centre, and the SRAMs hung on the registers' tree
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/legalize.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
load_stage $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORT_DIR)

# Sinks leave the root net
# Given registers, gates and macros on one net, the builder builds the gates and macros a tree of their own and put
# about 150 ps of delay buffers at the root to balance the registers' tree against it (r13).
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set kinds [take_clock_sinks $clock_net $::env(CTS_GATE_FANOUT)]

# Gates and their branches
# Every gate takes the stronger cell of its kind, so it drives up to CTS_GATE_FANOUT registers about as fast as a
# leaf buffer does. Larger branches get a buffer for each group of about that many registers.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
foreach iterm [concat [dict get $kinds gates] [dict get $kinds split_gates]] {
  [$iterm getInst] swapMaster $gate_master
}
foreach iterm [dict get $kinds split_gates] {
  split_gated_branch [$iterm getInst] $::env(CTS_GATE_FANOUT) $::env(CTS_GATED_BUFFER)
}

# Root and branch roots
# A strong buffer beside the clock pin drives the run to the centre. The tree builder moves each listed net's
# driver to its own root point and puts its root buffer beside it, so once the trees are built the branch roots
# go and the root drives the builder's root buffers directly.
lassign [centre_um [$clock_port getBBox]] pin_x pin_y
set root [place_clock_buffer partition_root $::env(CTS_MACRO_BUFFER) [expr { $pin_x - 4.0 }] $pin_y $clock_net]
set roots [sink_roots $root partition $pin_x $pin_y $kinds $::env(CTS_ROOT_BUFFER)]
legalize_placement

# Trees
estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets [join [lmap net $roots { $net getName }]] \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -repair_clock_nets
set_propagated_clock [all_clocks]
set kind_names [lrange {registers gates split_gates} 0 [expr { [llength $roots] - 1 }]]
set roots [lmap net $roots { remove_branch_root $net }]
set registers_root [lindex $roots 0]
hang_macro_clocks $registers_root [dict get $kinds srams]
puts "driver copies on long tree wires: [copy_long_wire_drivers [tree_nets $roots] $::env(CTS_MAX_WIRE)]"
legalize_placement
estimate_parasitics -placement

# Kinds balanced
# A kind whose registers arrive early by more than about two thirds of a delay buffer gets a delay line at its
# branch root.
set arrivals {}
foreach kind $kind_names net $roots {
  lappend arrivals [expr { $kind eq "registers" ? [mean_register_arrival_ps $net] : [mean_gated_arrival_ps [dict get $kinds $kind]] }]
}
set latest [lindex [lsort -real $arrivals] end]
set report [open $reports/4_1_tree.rpt w]
foreach kind $kind_names net $roots arrival $arrivals {
  set count [expr { int(floor(($latest - $arrival + 8.0) / $::env(CLOCK_DELAY_BUFFER_PS))) }]
  if { $count > 0 } {
    delay_line partition_${kind}_delay [[[net_driver $net] getInst] findITerm A] $count $::env(CLOCK_DELAY_BUFFER)
  }
  puts $report [format "%-12s %7.1f ps before balancing, %d delay buffers" $kind $arrival $count]
}
legalize_placement
estimate_parasitics -placement
foreach kind $kind_names net $roots {
  set arrival [expr { $kind eq "registers" ? [mean_register_arrival_ps $net] : [mean_gated_arrival_ps [dict get $kinds $kind]] }]
  puts $report [format "%-12s %7.1f ps" $kind $arrival]
}
close $report
report_clock_spread "tree"
report_clock_latency -clocks clk > $reports/4_1_tree_clock.rpt
write_clock_picture_data $reports/4_1_tree_clock.txt

write_db $::env(OUTPUT_DB)
