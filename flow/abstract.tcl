# Abstract of the partition: LEF and a timing view for one corner
# From the routed database the view carries the tree's insertion delay and the extracted wires. A placed
# database gives an ideal clock and estimated wires, which serve the top until the partition is routed.
if { $::env(CLOCK_TREE_BUILT) } {
  set ::clock_tree_built 1
}
source $::env(FLOW_DIR)/views.tcl
read_db $::env(INPUT_DB)
set_flow_parasitics
if { $::env(SPEF) ne "" } {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
read_constraints $::env(SDC)
write_timing_model -library_name tfe_partition $::env(LIB)

# On-chip variation inside the partition's check arcs
# write_timing_model leaves out the SDC's derates, while the top applies its derates to the view's delay arcs but not
# to its setup and hold values. On r26 that made egress_ready's setup 31.5 ps shorter at SS and its hold 13.6 ps
# shorter at FF than the partition's own derated paths. Each input's worst path from the pin, with the pin at an
# ideal-clock input delay of 0, gives its slack with the derates and without; each setup or hold value of the view
# grows by the difference. Without the derates, every pin's slack and its value in the view must differ by one
# constant per check (the period less the uncertainty, or the hold uncertainty), or the view was made otherwise and
# the stage stops.
proc input_check_slacks { pins } {
  set slacks [dict create]
  foreach pin $pins {
    set port [get_ports $pin]
    foreach side {max min} {
      foreach edge {rise fall} {
        set paths [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if { [llength $paths] == 1 } {
          dict set slacks $pin $side $edge [expr { [[lindex $paths 0] slack] * 1e12 }]
        }
      }
    }
  }
  return $slacks
}

proc read_check_arcs { path } {
  set arcs [dict create]
  set pin ""
  set type ""
  set edge ""
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name] } {
      set pin $name
      set type ""
    } elseif { [regexp {timing_type : (setup|hold)_rising;} $line -> check] } {
      set type [expr { $check eq "setup" ? "max" : "min" }]
    } elseif { [regexp {timing_type : } $line] } {
      set type ""
    } elseif { [regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> found] } {
      set edge $found
    } elseif { $type ne "" && $edge ne "" && [regexp {values\("([-0-9.eE+]+)"\)} $line -> value] } {
      dict set arcs $pin $type $edge $value
      set edge ""
    }
  }
  close $file
  return $arcs
}

proc add_internal_derates { path } {
  set arcs [read_check_arcs $path]
  if { [dict size $arcs] == 0 } {
    utl::error FLW 20 "$path: no setup or hold value found"
  }
  set pins [dict keys $arcs]
  set_input_delay 0 -clock clk [get_ports $pins]
  set derated [input_check_slacks $pins]
  unset_timing_derate
  set plain [input_check_slacks $pins]
  set offsets {max {} min {}}
  set deltas [dict create]
  set worst {max 0 min 0}
  dict for {pin sides} $arcs {
    dict for {side edges} $sides {
      dict for {edge value} $edges {
        if { ![dict exists $plain $pin $side $edge] || ![dict exists $derated $pin $side $edge] } {
          utl::error FLW 21 "$path: no $side path from the $edge of $pin, whose view has a value"
        }
        set slack [dict get $plain $pin $side $edge]
        # The view's value plus the plain slack is the same for every pin: the period less the setup uncertainty
        # for setup, minus the hold uncertainty for hold.
        dict lappend offsets $side [expr { $value + $slack }]
        set delta [expr { $slack - [dict get $derated $pin $side $edge] }]
        dict set deltas $pin $side $edge $delta
        if { $delta > [dict get $worst $side] } {
          dict set worst $side $delta
        }
      }
    }
  }
  foreach side {max min} {
    set values [lsort -real [dict get $offsets $side]]
    if { [llength $values] && [lindex $values end] - [lindex $values 0] > 0.5 } {
      set check [expr { $side eq "max" ? "setup" : "hold" }]
      utl::error FLW 22 [format "%s: the view's %s values and the slacks without derates add up to %.1f to %.1f ps,\
        not to one constant" $path $check [lindex $values 0] [lindex $values end]]
    }
  }

  # The values themselves, rewritten in place
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set out {}
  set pin ""
  set type ""
  set edge ""
  set count 0
  foreach line $lines {
    if { [regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name] } {
      set pin $name
      set type ""
    } elseif { [regexp {timing_type : (setup|hold)_rising;} $line -> check] } {
      set type [expr { $check eq "setup" ? "max" : "min" }]
    } elseif { [regexp {timing_type : } $line] } {
      set type ""
    } elseif { [regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> found] } {
      set edge $found
    } elseif { $type ne "" && $edge ne "" && [regexp {^(.*values\(")([-0-9.eE+]+)("\).*)$} $line -> head value tail] } {
      set line $head[format %.5f [expr { $value + [dict get $deltas $pin $type $edge] }]]$tail
      set edge ""
      incr count
    }
    lappend out $line
  }
  set file [open $path w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts [format "view: derates added to %d setup and hold values of %d pins, at most %.1f ps of setup and %.1f ps\
    of hold" $count [llength $pins] [dict get $worst max] [dict get $worst min]]
}

# Each input pin but the clock gets the slew limit of the kit's cells (VIEW_INPUT_SLEW_PS, in the view's ps), which
# the model leaves out: without it the top's repair leaves long wires into the partitions unbuffered.
proc add_input_slew_limit { path limit } {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set out {}
  set pin ""
  set count 0
  foreach line $lines {
    lappend out $line
    if { [regexp {^\s*bus\(} $line] } {
      set pin ""
    } elseif { [regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name] } {
      set pin $name
    } elseif { [regexp {^(\s*)direction : input;} $line -> indent] && $pin ne "" && $pin ne "clk" } {
      lappend out "${indent}max_transition : $limit;"
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 19 "$path: no input pin found for the slew limit"
  }
  set file [open $path w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "view: slew limit of $limit ps on $count input pins"
}
add_input_slew_limit $::env(LIB) $::env(VIEW_INPUT_SLEW_PS)

# Insertion delay of the partition's registers at this corner, which the top's spine trees are balanced to
if { [info exists ::env(INSERTION)] && $::env(INSERTION) ne "" } {
  set file [open $::env(INSERTION) w]
  puts $file [format %.1f [mean_clock_arrival clk]]
  close $file
}

# After the insertion delay, which is read with the SDC's derates
add_internal_derates $::env(LIB)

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
