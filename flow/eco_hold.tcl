# Hold ECO on the routed database by delay buffers
# Sign-off picks the reference register of the port delays for each corner alone, while the repair stages hold
# three corners in one session and pick one register for all of them. At the top the two differed by 20 ps at FF
# in r15 (+11.4 ps at global route, -8.6 ps in sign-off on the feed inputs). So the misses are found here the way
# sign-off finds them, in one session for each mode and corner on extracted wires, and each endpoint gets delay
# buffers ahead of its pin where the SS setup slack of every mode leaves room.
#
# ECO_STEP selects the session: extract, find (one mode and corner), room (one mode at SS), slew or apply.
#
# The same round mends cell input pins whose slew at SS exceeds ECO_SLEW_LIMIT ps on the extracted wires: each such
# net gets an ECO_SLEW_BUFFER at its driver, which then drives the net's loads. In r20 a partition's scan output
# drove 29 fF over 133 um to a repair buffer, whose input read 369.9 ps against sign-off's 320 ps.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/legalize.tcl
set stem [file rootname $::env(OUTPUT_DB)]
set spef $stem.routed.spef
set step $::env(ECO_STEP)

# Extraction, once for all sessions
if { $step eq "extract" } {
  read_db $::env(INPUT_DB)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

proc load_timing { } {
  read_db $::env(INPUT_DB)
  set_flow_parasitics
  read_spef $::spef
  read_constraints $::env(SDC)
  set_block_constants
}

proc read_lines { path } {
  if { ![file exists $path] } {
    return {}
  }
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return [lmap line $lines { expr { $line eq "" ? [continue] : $line } }]
}

# Hold misses of one mode and corner
# Endpoints under ECO_HOLD_MARGIN ps of hold slack, one line each: mode, corner, pin, slack in ps.
if { $step eq "find" } {
  load_timing
  set file [open $stem.hold a]
  set count 0
  # Times are in the SDC's unit, ps.
  foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                      -slack_max $::env(ECO_HOLD_MARGIN)] {
    set pin [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    puts $file [list $::env(ECO_MODE) $::env(ECO_CORNER) $pin [format %.1f $slack]]
    incr count
  }
  close $file
  puts "hold endpoints under $::env(ECO_HOLD_MARGIN) ps in $::env(ECO_MODE) at $::env(ECO_CORNER): $count"
  exit
}

# Slew misses at cell input pins, at SS
# Pins of the partitions and ports are left out, since a buffer at the driver of a long wire into such a pin would
# only move the wire's slew onto a cell; the repair before routing buffers those wires against the views' input
# slew limit. The session counts the partition pins over the limit, for the log.
if { $step eq "slew" } {
  load_timing
  set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  report_check_types -max_slew -violators -digits 1 > $stem.slew.rpt
  set text [exec cat $stem.slew.rpt]
  set file [open $stem.slew w]
  set count 0
  set partition_pins 0
  foreach line [split $text "\n"] {
    if { ![string match "*VIOLATED*" $line] } {
      continue
    }
    if { ![regexp {^(\S+)\s+[-\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)$} [string trim $line] -> name slew] } {
      utl::error FLW 17 "unparsed slew line: $line"
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      continue
    }
    if { [get_property [get_cells -of_objects $pin] ref_name] eq "tfe_partition" } {
      incr partition_pins
      puts "partition pin over the limit, not mended: $name $slew ps"
      continue
    }
    puts $file [list $name $slew]
    incr count
  }
  close $file
  puts "cell pins over $::env(ECO_SLEW_LIMIT) ps of slew at SS: $count"
  puts "partition pins over $::env(ECO_SLEW_LIMIT) ps of slew at SS: $partition_pins"
  exit
}

# Setup room at SS of each endpoint found, in one mode
if { $step eq "room" } {
  load_timing
  set file [open $stem.room a]
  set pins [lsort -unique [lmap line [read_lines $stem.hold] { lindex $line 2 }]]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      utl::error FLW 12 "hold endpoint $name is no pin of the design"
    }
    set slack [get_property $pin slack_max]
    set slack [expr { [string is double -strict $slack] ? $slack : 1e6 }]
    puts $file [list $::env(ECO_MODE) $name [format %.1f $slack]]
  }
  close $file
  exit
}

# Delay buffers
# An endpoint needs its worst miss plus the margin, at ECO_BUFFER_PS for each buffer at FF. The least SS setup
# slack over the modes must keep ECO_SETUP_MARGIN after ECO_BUFFER_SETUP_PS for each buffer.
if { $step ne "apply" } {
  utl::error FLW 13 "unknown ECO_STEP $step"
}
source $::env(FLOW_DIR)/via_keepout.tcl
source $::env(FLOW_DIR)/route_rules.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
set reports $::env(REPORT_DIR)
set margin $::env(ECO_HOLD_MARGIN)
set needs [dict create]
foreach line [read_lines $stem.hold] {
  lassign $line mode corner pin slack
  set need [expr { $margin - $slack }]
  if { ![dict exists $needs $pin] || $need > [dict get $needs $pin] } {
    dict set needs $pin $need
  }
}
set rooms [dict create]
foreach line [read_lines $stem.room] {
  lassign $line mode pin slack
  if { ![dict exists $rooms $pin] || $slack < [dict get $rooms $pin] } {
    dict set rooms $pin $slack
  }
}

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_layer $::env(ROUTING_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock $::env(CLOCK_BOTTOM_LAYER)-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

set stage [file tail $stem]
set report [open $reports/${stage}_hold.rpt w]
set old_insts [$block getInsts]
set touched {}
set inserted 0
dict for {pin need} $needs {
  if { ![dict exists $rooms $pin] } {
    utl::error FLW 14 "no setup room measured for $pin"
  }
  set room [expr { min([dict get $rooms $pin], 1e5) }]
  # Where the room is short, as many buffers go in as it allows: the buffer estimate is low by a few ps, and the
  # margin is not all needed (r16: egress_ready into u_part0 missed by 8.2 ps with room for one buffer, not two).
  # An SRAM's data input keeps the swap stages' SRAM setup margin (flow/eco_swap.tcl).
  set setup_margin $::env(ECO_SETUP_MARGIN)
  set sta_pin [get_pins -quiet $pin]
  if { $sta_pin ne "" } {
    set load_master [[[sta::sta_to_db_pin $sta_pin] getInst] getMaster]
    if { [lsearch -exact $::env(SRAM_MASTERS) [$load_master getName]] >= 0 } {
      set setup_margin $::env(ECO_SRAM_SETUP_MARGIN)
    }
  }
  set count [expr { max(1, int(ceil($need / $::env(ECO_BUFFER_PS)))) }]
  set allowed [expr { int(floor(($room - $setup_margin) / $::env(ECO_BUFFER_SETUP_PS))) }]
  if { $allowed < 1 } {
    puts $report [format "left   %-60s needs %5.1f ps, setup room %7.1f ps" $pin $need $room]
    continue
  }
  set count [expr { min($count, $allowed) }]
  # An output port is an endpoint too.
  set load [get_pins -quiet $pin]
  if { $load ne "" } {
    set term [sta::sta_to_db_pin $load]
    lassign [$term getAvgXY] found x y
  } else {
    set load [get_ports -quiet $pin]
    if { $load eq "" } {
      utl::error FLW 15 "hold endpoint $pin is neither an instance pin nor a port"
    }
    set term [sta::sta_to_db_port $load]
    lassign [centre_um [$term getBBox]] x y
    set x [expr { $x * $dbu }]
    set y [expr { $y * $dbu }]
  }
  set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  lappend touched [$term getNet]
  for { set k 0 } { $k < $count } { incr k } {
    insert_buffer -buffer_cell $::env(ECO_BUFFER) -net [get_nets [[$term getNet] getName]] -load_pins $load \
      -location $location -buffer_name eco_hold_ -net_name eco_hold_net_
    lappend touched [$term getNet]
    incr inserted
  }
  puts $report [format "buffer %-60s needs %5.1f ps, setup room %7.1f ps, %d buffers" $pin $need $room $count]
}

# Slew buffers at the drivers
# Several pins of one net can be over the limit, and each buffer takes the net's loads, so the nets are listed
# first and each gets one buffer.
set slew_buffers 0
set slew_nets [dict create]
foreach line [read_lines $stem.slew] {
  lassign $line name slew
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  if { ![dict exists $slew_nets [$net getName]] } {
    dict set slew_nets [$net getName] [list $name $slew]
  }
}
dict for {net_name worst} $slew_nets {
  lassign $worst name slew
  set net [$block findNet $net_name]
  set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  set location ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [$iterm getAvgXY] found x y
      set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set location [centre_um [$bterm getBBox]]
    }
  }
  if { $location eq "" || ![llength $loads] } {
    utl::error FLW 18 "slew net [$net getName] has no cell or port driver, or no loads"
  }
  insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net [get_nets [$net getName]] -load_pins $loads \
    -location $location -buffer_name eco_slew_ -net_name eco_slew_net_
  lappend touched $net
  incr slew_buffers
  puts $report [format "slew   %-60s %6.1f ps, %s at the driver of %s" $name $slew $::env(ECO_SLEW_BUFFER) [$net getName]]
}
close $report
puts "hold ECO: $inserted delay buffers; slew: $slew_buffers buffers"

# Only the new buffers move in legalization.
foreach inst $old_insts {
  if { [$inst getPlacementStatus] eq "PLACED" } {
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

# Rerouting of the touched nets
foreach net [lsort -unique $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
set keepouts [add_gate_via_keepouts]

# The detailed route can stop with DRT-1231, a pin without an access point, on a net that the ECO did not touch (the
# engine's u_stash.entry[114]/D was one), or end with violations that its iterations do not clear. Each round routes
# with the non-default rules off the nets that keep their wires (flow/route_rules.tcl). After DRT-1231 in the first
# round the wires of every signal net on the named pin's cell are destroyed and the route runs again. After
# violations, or DRT-1231 in the second round, every wire but the supplies' is destroyed and the whole level is
# routed once more along its global routes, as its detailed routing stage routed it. Any other error, or a failure
# of that last round, stops the stage; violations left after it stop the stage below.
proc eco_detailed_route { drc_report } {
  set block [ord::get_db_block]
  set whole 0
  for { set round 1 } { 1 } { incr round } {
    utl::teeStringBegin
    set released [release_wired_ndrs]
    set failed [catch { detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 } msg]
    set output [utl::teeStringEnd]
    restore_ndrs $released
    if { $failed } {
      if { ![string match "*DRT-1231*" $msg] || $whole } {
        utl::error FLW 41 "ECO detailed route failed in round $round: $msg"
      }
      set pins {}
      foreach {match pin} [regexp -all -inline -line {Pin (\S+) does not have access point} $output] {
        lappend pins $pin
      }
      set cause "DRT-1231 at [join [lsort -unique $pins] {, }]"
    } else {
      set violations [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
      if { $violations == 0 || $whole } {
        return
      }
      set cause "$violations violations"
    }
    set nets {}
    if { $failed && $round == 1 } {
      foreach pin [lsort -unique $pins] {
        set inst [$block findInst [string range $pin 0 [expr { [string last "/" $pin] - 1 }]]]
        if { $inst eq "NULL" } {
          utl::error FLW 42 "DRT-1231 names pin $pin, whose cell is not in the block"
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
            lappend nets $net
          }
        }
      }
      set nets [lsort -unique $nets]
      if { ![llength $nets] } {
        utl::error FLW 43 "ECO detailed route round $round ended with $cause on no signal net"
      }
      puts "ECO route round $round ended with $cause: destroying the wires of [llength $nets] nets\
        ([join [lmap net $nets { $net getName }] {, }])"
    } else {
      foreach net [$block getNets] {
        if { [$net getSigType] ni {POWER GROUND} } {
          lappend nets $net
        }
      }
      set whole 1
      puts "ECO route round $round ended with $cause: destroying every wire but the supplies' ([llength $nets]\
        nets) and routing the level again along its global routes"
    }
    foreach net $nets {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

eco_detailed_route $reports/${stage}_route_drc.rpt
set violations [regexp -all -line {^\s*violation type} [exec cat $reports/${stage}_route_drc.rpt]]
puts "detailed route violations after the ECO: $violations"
if { $violations > 0 } {
  utl::error FLW 16 "$violations routing violations remain, see $reports/${stage}_route_drc.rpt"
}
remove_gate_via_keepouts $keepouts
write_db $::env(OUTPUT_DB)
