# Clock tree helpers shared by the partition's and the engine's tree stages

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Clock pins of hard macros (SRAMs, partitions) on a net
proc macro_clock_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] } {
      lappend pins $iterm
    }
  }
  return $pins
}

# Leaf nets of the free-running tree below a net
# The walk goes through buffers and inverters only, so no SRAM lands behind a clock gate.
proc free_leaf_nets { root } {
  set leaves {}
  set nets [list $root]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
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
      } elseif { [string match {SDF*} $master] || [string match {DFF*} $master] } {
        incr registers
      }
    }
    if { $registers > 0 } {
      lappend leaves $net
    }
  }
  return $leaves
}

# Centre of a box in um
proc centre_um { box } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Buffer of a clock trunk or branch, placed at a point and legalized later
# The buffer is clkbuf_NAME and its output clknet_NAME, as the tree builder names its own. A net that shares an
# instance's name is misread in SPEF, where NET:NODE looks like INSTANCE:PIN.
proc place_clock_buffer { name master x y input } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $buffer setPlacementStatus PLACED
  return $net
}

# SRAM clock pins on the register tree
# Each macro gets a buffer of its own beside its clock pins, driven from the net that feeds the nearest leaf
# buffer under root. The macro then sees about the flops' insertion delay without loading their leaf, whose slew
# it would spoil.
proc hang_macro_clocks { root pins } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves [free_leaf_nets $root]
  set macro_pins [dict create]
  foreach iterm $pins {
    dict lappend macro_pins [$iterm getInst] $iterm
  }
  set count 0
  dict for {macro pins} $macro_pins {
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set nearest ""
    set nearest_distance 0
    foreach net $leaves {
      set driver [net_driver $net]
      if { $driver eq "NULL" } {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $nearest eq "" || $distance < $nearest_distance } {
        set nearest $driver
        set nearest_distance $distance
      }
    }
    set leaf_buffer [$nearest getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set name macro_[string map {[ _ ] _ . _ \\ {}} [$macro getName]]
    set net [place_clock_buffer $name $::env(CTS_MACRO_BUFFER) \
               [expr { double($pin_x) / $dbu }] [expr { double($pin_y) / $dbu }] $parent]
    foreach iterm $pins {
      $iterm connect $net
    }
    puts [format "%s: %d clock pins on clkbuf_%s, beside leaf %s" [$macro getName] [llength $pins] $name \
            [$leaf_buffer getName]]
    incr count
  }
  return $count
}

# Latest clock arrival at a pin in ps, at the slowest corner the session holds
# The timer is brought up to date first, since the path iterator reads only what the last search left.
proc clock_arrival_ps { pin } {
  sta::worst_slack_cmd max
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set time [[$paths next] arrival]
    if { $latest eq "" || $time > $latest } {
      set latest $time
    }
  }
  $paths finish
  return [expr { $latest eq "" ? 0.0 : 1e12 * $latest }]
}

# The timer's pin of a database pin. Brackets in the instance name are escaped, since get_pins takes patterns.
proc sta_pin { iterm } {
  set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# Mean clock arrival of the registers on the free-running tree below a net
proc mean_register_arrival_ps { root } {
  set times {}
  foreach net [free_leaf_nets $root] {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]] } {
        lappend times [clock_arrival_ps [sta_pin $iterm]]
      }
    }
  }
  return [expr { [llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : 0.0 }]
}

# Delay line of count buffers ahead of a clock pin, placed at the pin and legalized later
proc delay_line { name pin count master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$pin getAvgXY] found x y
  set input [$pin getNet]
  $pin disconnect
  for { set stage 1 } { $stage <= $count } { incr stage } {
    set input [place_clock_buffer ${name}_$stage $master [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] $input]
  }
  $pin connect $input
}

# Half perimeter of the registers below a clock gate, in um
proc gate_span_um { gate } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { ![llength $xs] } {
    return 0.0
  }
  return [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
                  - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
}

# Gated branches of more than max_fanout registers
# A clock gate drives up to max_fanout registers itself. Larger branches get one buffer for each group of about
# that many registers, grouped by position, so every gated register sits one gate and at most one buffer below the
# gate's clock pin.
# With max_span, a branch also gets a buffer for each max_span um of its registers' half perimeter.
proc split_gated_branch { gate max_fanout master { max_span 0 } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  set groups [expr { int(ceil([llength $sinks] / double($max_fanout))) }]
  if { $max_span > 0 } {
    set groups [expr { max($groups, int(ceil([gate_span_um $gate] / double($max_span)))) }]
  }
  if { $groups < 2 } {
    return 0
  }
  set points [lmap iterm $sinks { lassign [$iterm getAvgXY] found x y; list $x $y }]
  set sorted [lsort -real -index 0 $points]
  set centres {}
  for { set k 0 } { $k < $groups } { incr k } {
    lappend centres [lindex $sorted [expr { int(($k + 0.5) * [llength $sorted] / $groups) }]]
  }
  for { set pass 0 } { $pass < 10 } { incr pass } {
    set assignment {}
    foreach point $points {
      set best 0
      set best_distance ""
      for { set k 0 } { $k < $groups } { incr k } {
        set distance [expr { abs([lindex $point 0] - [lindex $centres $k 0]) + abs([lindex $point 1] - [lindex $centres $k 1]) }]
        if { $best_distance eq "" || $distance < $best_distance } {
          set best $k
          set best_distance $distance
        }
      }
      lappend assignment $best
    }
    for { set k 0 } { $k < $groups } { incr k } {
      set xs {}
      set ys {}
      foreach point $points group $assignment {
        if { $group == $k } {
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
        }
      }
      if { [llength $xs] } {
        lset centres $k [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
      }
    }
  }
  set name [string map {[ _ ] _ . _ \\ {} / _} [$gate getName]]
  for { set k 0 } { $k < $groups } { incr k } {
    set loads {}
    foreach iterm $sinks group $assignment {
      if { $group == $k } {
        lappend loads $iterm
      }
    }
    if { ![llength $loads] } {
      continue
    }
    lassign [lindex $centres $k] x y
    set branch [place_clock_buffer gated_${name}_$k $master [expr { $x / $dbu }] [expr { $y / $dbu }] $net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $branch
    }
  }
  return $groups
}

# Sinks of a clock net sorted by kind: registers, clock gates that drive their registers directly, clock gates
# with a split branch, and SRAM clock pins. Every sink leaves the net.
proc take_clock_sinks { net max_fanout } {
  set kinds [dict create registers {} gates {} split_gates {} srams {}]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] } {
      dict lappend kinds srams $iterm
    } elseif { [string match ICG* [$master getName]] } {
      set loads 0
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        incr loads [$load isInputSignal]
      }
      dict lappend kinds [expr { $loads > $max_fanout ? "split_gates" : "gates" }] $iterm
    } else {
      dict lappend kinds registers $iterm
    }
  }
  dict for {kind pins} $kinds {
    foreach iterm $pins {
      $iterm disconnect
    }
  }
  return $kinds
}

# Roots of the registers' and the gates' trees
# Registers and clock gates get trees of their own from one point, so the builder never mixes them on one net and
# adds no delay to balance them. A gate and its branch stand in for the leaf level of the registers' tree. Gates
# whose branch was split get a tree of their own, which comes out shallower since they are few. Returns the root
# nets, registers first.
proc sink_roots { input name x y kinds master } {
  set roots {}
  foreach kind {registers gates split_gates} {
    set pins [dict get $kinds $kind]
    if { ![llength $pins] } {
      continue
    }
    set net [place_clock_buffer ${name}_$kind $master $x $y $input]
    foreach iterm $pins {
      $iterm connect $net
    }
    lappend roots $net
  }
  return $roots
}

# A branch root that drives only the tree builder's root buffer leaves the tree, and the root drives the builder's
# buffer directly. Returns the net that now starts the tree. A branch whose one load is a sink keeps its root, since
# the builder puts no buffer below a lone register (one spine register in a pair stopped the engine's tree in r15).
proc remove_branch_root { net } {
  set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  if { [llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    return $net
  }
  set branch [[net_driver $net] getInst]
  set input [[$branch findITerm A] getNet]
  set load [lindex $loads 0]
  $load disconnect
  $load connect $input
  odb::dbInst_destroy $branch
  odb::dbNet_destroy $net
  return [[[$load getInst] getFirstOutput] getNet]
}

# Long wires of a tree
# The tree builder leaves a gate of a sparse tree up to 100 um from its buffer, which gave a clock slew of 444 ps at
# the gate and a late capture clock in r14a. A repeater halfway cured the slew but put a stage more in front of its
# loads, 25 to 40 ps late against the rest of the tree in r14 (partition port skew 61.8 ps against 47.2 ps). Loads
# farther than max_um from their driver are now grouped within 25 um of each other, and each group gets a copy of
# the driver halfway between the driver and the group's centre, fed from the driver's input. The group keeps the same
# number of stages, and the long wire is cut in two, half into the copy from the buffer one level up and half out of
# it, so no copy drives the whole wire and the buffer above takes only half of it.
proc copy_long_wire_drivers { nets max_um } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net $nets {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      continue
    }
    set driver_inst [$driver getInst]
    set driver_input [$driver_inst findITerm A]
    if { $driver_input eq "NULL" || [$driver_input getNet] eq "NULL" } {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        if { abs($x - $driver_x) + abs($y - $driver_y) > $max_um * $dbu } {
          lappend far [list $iterm $x $y]
        }
      }
    }
    while { [llength $far] } {
      lassign [lindex $far 0] first first_x first_y
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry iterm x y
        if { abs($x - $first_x) + abs($y - $first_y) <= 25 * $dbu } {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set x [expr { ($driver_x + [tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / double([llength $group])) / 2.0 }]
      set y [expr { ($driver_y + [tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]] / double([llength $group])) / 2.0 }]
      set copy [place_clock_buffer copy_[incr ::clock_driver_copies] [[$driver_inst getMaster] getName] \
                  [expr { $x / $dbu }] [expr { $y / $dbu }] [$driver_input getNet]]
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $copy
      }
      incr count
    }
  }
  return $count
}

# Nets of the trees below a list of roots, through buffers only
proc tree_nets { roots } {
  set nets {}
  set queue $roots
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        set output [[$iterm getInst] getFirstOutput]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Mean clock arrival of the registers below a list of gates
proc mean_gated_arrival_ps { gates } {
  set times {}
  foreach iterm $gates {
    lappend times [mean_register_arrival_ps [[[$iterm getInst] findITerm GCLK] getNet]]
  }
  return [expr { [llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : 0.0 }]
}

# Spread of clock arrivals at every register and SRAM clock pin, for the stage's log
proc report_clock_spread { label } {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [string match SDF* [$master getName]] } {
      set pins [list [$inst findITerm CLK]]
    } elseif { [$master isBlock] && [$master getName] ne "tfe_partition" } {
      set pins [lmap name {clk wclk rclk} { expr { [$inst findITerm $name] ne "NULL" ? [$inst findITerm $name] : [continue] } }]
    } else {
      continue
    }
    foreach pin $pins {
      if { [$pin getNet] ne "NULL" } {
        lappend times [clock_arrival_ps [sta_pin $pin]]
      }
    }
  }
  set times [lsort -real $times]
  if { [llength $times] } {
    puts [format "%s: %d sinks from %.1f to %.1f ps, mean %.1f ps" $label [llength $times] [lindex $times 0] \
            [lindex $times end] [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]]
  }
}

# Clock tree as line segments for its picture: the die, the macros, and a segment from each clock driver to each of
# its loads, with the driver's depth below the clock port
proc write_clock_picture_data { path } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $path w]
  set die [$block getDieArea]
  puts $file [format "die %.3f %.3f %.3f %.3f" [expr { [$die xMin] / double($dbu) }] [expr { [$die yMin] / double($dbu) }] \
                [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      puts $file [format "macro %.3f %.3f %.3f %.3f %s" [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
                    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }] [[$inst getMaster] getName]]
    }
  }
  foreach port {clk apb_clk} {
    set bterm [$block findBTerm $port]
    if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
      continue
    }
    set box [$bterm getBBox]
    set nets [list [list [$bterm getNet] 0 [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
    while { [llength $nets] } {
      lassign [lindex $nets 0] net depth x0 y0
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        lassign [$iterm getAvgXY] found x1 y1
        if { [string match {BUF*} $master] || [string match {INV*} $master] || [string match {ICG*} $master] } {
          if { [string match {ICG*} $master] && [[$iterm getMTerm] getName] ne "CLK" } {
            continue
          }
          set kind [expr { [string match {ICG*} $master] ? "gate" : "buffer" }]
          puts $file [format "%s %d %.3f %.3f %.3f %.3f" $kind $depth [expr { $x0 / double($dbu) }] [expr { $y0 / double($dbu) }] \
                        [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }]]
          set output [$inst getFirstOutput]
          if { $output ne "NULL" && [$output getNet] ne "NULL" } {
            lassign [$output getAvgXY] found x2 y2
            lappend nets [list [$output getNet] [expr { $depth + 1 }] $x2 $y2]
          }
        } else {
          set kind [expr { [[$inst getMaster] isBlock] ? "macro_pin" : "sink" }]
          puts $file [format "%s %d %.3f %.3f %.3f %.3f" $kind $depth [expr { $x0 / double($dbu) }] [expr { $y0 / double($dbu) }] \
                        [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }]]
        }
      }
    }
  }
  close $file
}
