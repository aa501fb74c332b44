# Clock balance ECO on the routed engine by threshold swaps of the trunk's branch, tap and delay-line buffers
# The tree stage matches the four pair taps on estimated wires, but the routed branches come apart: in r23 the
# south branch's partitions read their clock 25 ps after the north branch's at SS and 23 ps after at FF, and the
# skew over all sinks missed (101.1 ps at SS, 108.2 ps at FF). A swap keeps the cell's footprint and pins, so no
# wire moves; the hold ECO and the threshold swaps that follow repair the timing against the balanced tree.
#
# ECO_STEP selects the session:
#   extract    the routed database's parasitics, once for all sessions
#   partition  the partition's own earliest and latest sink from its clock pin, at ECO_CORNER
#   measure    for each side of the trunk (the two branches) and each setting of its buffers' thresholds, the
#              earliest and latest sink under that side at ECO_CORNER, the partitions counted with their own spread
#   apply      picks the pair of side settings with the least skew over SS and FF within the insertion limit,
#              writes OUTPUT_DB and the report
#   check      the skew and insertion of OUTPUT_DB at ECO_CORNER, as measured, for the report
set ::clock_tree_built 1
source $::env(FLOW_DIR)/views.tcl
set stem [file rootname $::env(OUTPUT_DB)]
set spef $stem.routed.spef
set step $::env(ECO_STEP)
set report_dir $::env(REPORT_DIR)
set vts {SL L R}

proc read_lines { path } {
  if { ![file exists $path] } {
    utl::error FLW 21 "$path is missing"
  }
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return [lmap line $lines { expr { $line eq "" ? [continue] : $line } }]
}

if { $step eq "extract" } {
  read_db $::env(INPUT_DB)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

# Clock sinks of the partition alone: registers, latches and macro clock pins, from its clock pin
if { $step eq "partition" } {
  read_db $::env(PARTITION_DB)
  set_flow_parasitics
  read_spef $::env(PARTITION_SPEF)
  read_constraints $::env(PARTITION_SDC)
  set sinks [all_registers -clock_pins]
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fake*"]] {
    if { [lsearch {clk rclk wclk} [get_property $pin lib_pin_name]] >= 0 } {
      lappend sinks $pin
    }
  }
  set low 1e9
  set high -1e9
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] } {
      utl::error FLW 22 "partition sink [get_full_name $pin] has no clock arrival"
    }
    set low [expr { min($low, $arrival) }]
    set high [expr { max($high, $arrival) }]
  }
  if { [llength $sinks] == 0 } {
    utl::error FLW 23 "no clock sink in the partition"
  }
  set file [open $stem.partition_$::env(ECO_CORNER) w]
  puts $file [format "%.2f %.2f %d" $low $high [llength $sinks]]
  close $file
  puts "partition sinks at $::env(ECO_CORNER): [llength $sinks], [format %.1f $low] to [format %.1f $high] ps"
  exit
}

proc load_timing { db } {
  read_db $db
  set_flow_parasitics
  read_spef $::spef
  read_constraints $::env(SDC)
  set_block_constants
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return ""
}

# Every clock sink below a net: register and latch clock pins, macro clock pins and partition clock pins, through
# buffers, inverters and clock gates. The tree's dummy loads (clkload*) are no sinks.
proc sinks_below { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if { [$master isBlock] } {
      lappend found [list [$inst getName]/[[$iterm getMTerm] getName] [expr { $name eq "tfe_partition" }]]
      continue
    }
    set out [output_net $inst]
    if { [regexp {^(BUF|INV|ICG)} $name] && $out ne "" } {
      set found [concat $found [sinks_below $out]]
    } elseif { ![string match clkload* [$inst getName]] } {
      lappend found [list [$inst getName]/[[$iterm getMTerm] getName] 0]
    }
  }
  return $found
}

# The two sides of the trunk: each branch buffer, the taps that it drives and the delay lines under those taps
proc trunk_sides { } {
  set block [ord::get_db_block]
  set sides {}
  foreach side {south north} {
    set branch [$block findInst clkbuf_${side}_branch]
    if { $branch eq "NULL" } {
      utl::error FLW 24 "clkbuf_${side}_branch is missing: the stage expects the designed trunk of cts_top.tcl"
    }
    set taps {}
    set lines {}
    foreach iterm [[output_net $branch] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match clkbuf_tap_* [$inst getName]] } {
        lappend taps [$inst getName]
        foreach tap_iterm [[output_net $inst] getITerms] {
          set load [$tap_iterm getInst]
          if { [$tap_iterm isInputSignal] && [regexp {^clkbuf_spine_\d+_\w+_delay_1$} [$load getName]] } {
            # The whole line below the tap: delay_1, delay_2, ...
            set cell $load
            while { [regexp {_delay_\d+$} [$cell getName]] } {
              lappend lines [$cell getName]
              set next ""
              foreach line_iterm [[output_net $cell] getITerms] {
                if { [$line_iterm isInputSignal] && [regexp {_delay_\d+$} [[$line_iterm getInst] getName]] } {
                  set next [$line_iterm getInst]
                }
              }
              if { $next eq "" } {
                break
              }
              set cell $next
            }
          }
        }
      }
    }
    if { [llength $taps] == 0 } {
      utl::error FLW 25 "clkbuf_${side}_branch drives no tap"
    }
    dict set sides $side [dict create branch [$branch getName] taps $taps lines $lines]
  }
  return $sides
}

proc with_vt { master vt } {
  if { ![regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$vt" swapped] } {
    utl::error FLW 26 "$master has no threshold flavour in its name"
  }
  return $swapped
}

# The settings of one side: the branch buffer, its taps together and its delay lines together, each in SL, L or R
proc side_settings { } {
  set settings {}
  foreach branch $::vts {
    foreach taps $::vts {
      foreach lines $::vts {
        lappend settings [list $branch $taps $lines]
      }
    }
  }
  return $settings
}

proc set_side { side_cells setting } {
  lassign $setting branch taps lines
  set cells [list [list [dict get $side_cells branch] $branch]]
  foreach tap [dict get $side_cells taps] {
    lappend cells [list $tap $taps]
  }
  foreach line [dict get $side_cells lines] {
    lappend cells [list $line $lines]
  }
  foreach item $cells {
    lassign $item name vt
    set master [get_property [get_cells $name] ref_name]
    set wanted [with_vt $master $vt]
    if { $wanted ne $master } {
      replace_cell [get_cells $name] $wanted
    }
  }
}

# Earliest and latest sink of a list, partitions counted with their own spread at the corner
proc sink_span { sinks partition_low partition_high } {
  set low 1e9
  set high -1e9
  foreach item $sinks {
    lassign $item name is_partition
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if { ![string is double -strict $arrival] } {
      utl::error FLW 27 "$name has no clock arrival"
    }
    if { $is_partition } {
      set low [expr { min($low, $arrival + $partition_low) }]
      set high [expr { max($high, $arrival + $partition_high) }]
    } else {
      set low [expr { min($low, $arrival) }]
      set high [expr { max($high, $arrival) }]
    }
  }
  return [list $low $high]
}

proc partition_spread { corner } {
  lassign [lindex [read_lines $::stem.partition_$corner] 0] low high
  return [list $low $high]
}

# The original setting of a side, from its cells' present flavours
proc present_setting { side_cells } {
  set setting {}
  foreach names [list [list [dict get $side_cells branch]] [dict get $side_cells taps] [dict get $side_cells lines]] {
    set vt ""
    foreach name $names {
      regexp {_ASAP7_75t_(SL|L|R)$} [get_property [get_cells $name] ref_name] -> vt
    }
    lappend setting $vt
  }
  return $setting
}

if { $step eq "measure" } {
  load_timing $::env(INPUT_DB)
  set corner $::env(ECO_CORNER)
  lassign [partition_spread $corner] partition_low partition_high
  set sides [trunk_sides]
  set block [ord::get_db_block]
  set root [[$block findBTerm clk] getNet]
  # Sinks outside both sides (none in the designed trunk, but counted if there are)
  set side_sinks [dict create]
  foreach side [dict keys $sides] {
    dict set side_sinks $side [sinks_below [output_net [$block findInst [dict get $sides $side branch]]]]
  }
  set all [sinks_below $root]
  set inside [dict create]
  foreach side [dict keys $sides] {
    foreach item [dict get $side_sinks $side] {
      dict set inside [lindex $item 0] 1
    }
  }
  set rest [lmap item $all { expr { [dict exists $inside [lindex $item 0]] ? [continue] : $item } }]
  set file [open $stem.measure_$corner w]
  if { [llength $rest] > 0 } {
    puts $file [concat rest - [sink_span $rest $partition_low $partition_high]]
  }
  foreach side [dict keys $sides] {
    set cells [dict get $sides $side]
    set present [present_setting $cells]
    puts $file [list present $side {*}$present]
    foreach setting [side_settings] {
      set_side $cells $setting
      puts $file [list side $side [join $setting /] {*}[lmap v [sink_span [dict get $side_sinks $side] $partition_low $partition_high] { format %.2f $v }]]
    }
    set_side $cells $present
    puts "$side side at $corner: [llength [dict get $side_sinks $side]] sinks, branch [dict get $cells branch],\
      taps [dict get $cells taps], delay lines [dict get $cells lines]"
  }
  close $file
  exit
}

# Choice: the pair of side settings whose worse corner has the least skew, with the SS insertion under the limit;
# of equal skews (within 0.5 ps) the one that changes fewest groups.
if { $step eq "apply" } {
  set table [dict create]
  set rest [dict create]
  set present [dict create]
  foreach corner {slow fast} {
    foreach line [read_lines $stem.measure_$corner] {
      switch [lindex $line 0] {
        rest { dict set rest $corner [lrange $line 2 3] }
        present { dict set present [lindex $line 1] [join [lrange $line 2 end] /] }
        side { dict set table $corner [lindex $line 1] [lindex $line 2] [lrange $line 3 4] }
      }
    }
  }
  set limit $::env(ECO_CLOCK_INSERTION_PS)
  set best ""
  set rows {}
  foreach south [dict keys [dict get $table slow south]] {
    foreach north [dict keys [dict get $table slow north]] {
      set figures {}
      foreach corner {slow fast} {
        set low 1e9
        set high -1e9
        foreach {side setting} [list south $south north $north] {
          lassign [dict get $table $corner $side $setting] side_low side_high
          set low [expr { min($low, $side_low) }]
          set high [expr { max($high, $side_high) }]
        }
        if { [dict exists $rest $corner] } {
          lassign [dict get $rest $corner] rest_low rest_high
          set low [expr { min($low, $rest_low) }]
          set high [expr { max($high, $rest_high) }]
        }
        lappend figures [expr { $high - $low }] $high
      }
      lassign $figures skew_ss insertion_ss skew_ff insertion_ff
      set worst [expr { max($skew_ss, $skew_ff) }]
      set changes 0
      foreach {side setting} [list south $south north $north] {
        foreach a [split $setting /] b [split [dict get $present $side] /] {
          incr changes [expr { $a ne $b }]
        }
      }
      lappend rows [list $south $north $skew_ss $skew_ff $insertion_ss $insertion_ff $changes]
      if { $insertion_ss > $limit } {
        continue
      }
      if { $best eq "" || $worst < [lindex $best 0] - 0.5 || ($worst <= [lindex $best 0] + 0.5 && $changes < [lindex $best 1]) } {
        set best [list $worst $changes $south $north $skew_ss $skew_ff $insertion_ss $insertion_ff]
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 28 "no setting keeps the insertion at SS under $limit ps"
  }
  lassign $best worst changes south north skew_ss skew_ff insertion_ss insertion_ff
  set base ""
  foreach row $rows {
    if { [lindex $row 0] eq [dict get $present south] && [lindex $row 1] eq [dict get $present north] } {
      set base $row
    }
  }

  read_db $::env(INPUT_DB)
  set sides [trunk_sides]
  set_side [dict get $sides south] [split $south /]
  set_side [dict get $sides north] [split $north /]
  write_db $::env(OUTPUT_DB)

  set file [open $report_dir/5_2_clock.rpt w]
  puts $file "# Clock balance ECO: threshold settings (branch/taps/delay lines) of the trunk's two sides, skew and"
  puts $file "# insertion over all clock sinks predicted from each side's own measurement (ps, SS and FF)"
  foreach side {south north} {
    set cells [dict get $sides $side]
    puts $file "$side side: branch [dict get $cells branch], taps [dict get $cells taps], delay lines [dict get $cells lines]"
  }
  puts $file [format "%-10s %-10s %8s %8s %8s %8s" south north skew_ss skew_ff ins_ss ins_ff]
  foreach row [list $base [lrange $best 2 end]] tag {before chosen} {
    if { $row eq "" } {
      continue
    }
    lassign $row s n a b c d
    puts $file [format "%-10s %-10s %8.1f %8.1f %8.1f %8.1f  %s" $s $n $a $b $c $d $tag]
  }
  close $file
  puts "clock balance: south $south, north $north, skew [format %.1f $skew_ss] ps at SS and [format %.1f $skew_ff] ps at FF\
    predicted, insertion [format %.1f $insertion_ss] ps at SS ($changes groups changed)"
  exit
}

# The balanced database as it is, one corner a session
if { $step eq "check" } {
  load_timing $::env(OUTPUT_DB)
  set corner $::env(ECO_CORNER)
  lassign [partition_spread $corner] partition_low partition_high
  set block [ord::get_db_block]
  lassign [sink_span [sinks_below [[$block findBTerm clk] getNet]] $partition_low $partition_high] low high
  set file [open $report_dir/5_2_clock.rpt a]
  puts $file [format "measured at %s on the written database: skew %.1f ps, insertion %.1f ps" $corner [expr { $high - $low }] $high]
  close $file
  exit
}

utl::error FLW 29 "unknown ECO_STEP $step"
