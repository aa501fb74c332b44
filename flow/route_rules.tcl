# Non-default rules of routed nets in a later routing session
# The clock tree's root nets (CTS_NDR_*) and the engine's trunk (clock_trunk) carry spacing rules of twice the
# kit's. The detailed routing stage tapers them to the kit's rules at the pins, but the database keeps only the
# net's rule and not the taper, so a later router session checks the wires at a clock buffer's pin against the
# doubled spacing and reports markers at gaps that the kit's rules allow, which no iteration clears. So an ECO's
# route takes the rule off every net that keeps its wires, which are then checked against the kit's rules as the
# deck checks them, routes the nets whose wires it destroyed with their rules, and puts every rule back before the
# database is written.

# Takes the rule off each net that has one and a wire; returns the nets and rules to put back.
proc release_wired_ndrs { } {
  set released {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule ne "NULL" && [$net getWire] ne "NULL" } {
      lappend released $net $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "non-default rules released on [expr { [llength $released] / 2 }] routed nets for this route"
  return $released
}

proc restore_ndrs { released } {
  foreach { net rule } $released {
    $net setNonDefaultRule $rule
  }
}
