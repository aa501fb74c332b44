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

# Clock gates' branches against the free-running registers
# The builder gives the gates a tree of their own, and their branches came out up to 200 ps early. Each gate gets
# a delay line ahead of its clock pin that brings its registers' mean arrival to that of the free registers.
proc balance_clock_gates { root master step } {
  set target [mean_register_arrival_ps $root]
  set lines 0
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set arrival [mean_register_arrival_ps [[$inst findITerm GCLK] getNet]]
    set count [expr { int(round(($target - $arrival) / $step)) }]
    if { $arrival == 0 || $count <= 0 } {
      continue
    }
    delay_line gate_[string map {[ _ ] _ . _ \\ {} / _} [$inst getName]] [$inst findITerm CLK] $count $master
    incr lines
    incr buffers $count
  }
  puts [format "clock gates: free registers at %.1f ps, %d delay lines of %d buffers in all" $target $lines $buffers]
}
