# V1 keep-out at clock gates
# The deck's corner-to-corner rule for V1 (23 nm between cuts with M2 end caps) is not in the technology LEF, and
# the router put its own V1 on a clock gate's M1 clock pin 20 nm from the cell's V1 (r15: 3 in the partition, none
# at other cells). Every V1 of a clock gate gets a keep-out of 23 nm on V1 while the router runs, so these pins
# are reached on M2. Returns the keep-outs, which are removed again before the database is written.
proc add_gate_via_keepouts { } {
  set block [ord::get_db_block]
  set v1 [[ord::get_db_tech] findLayer V1]
  set keepout [expr { round(0.023 * [$block getDbUnitsPerMicron]) }]
  set keepouts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![string match ICG* [$master getName]] } {
      continue
    }
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        set boxes [concat $boxes [$mpin getGeometry]]
      }
    }
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach box $boxes {
      if { [$box getTechLayer] ne $v1 } {
        continue
      }
      set left [$box xMin]
      set right [$box xMax]
      set bottom [$box yMin]
      set top [$box yMax]
      if { $orient in {MY R180} } {
        lassign [list [expr { $width - $right }] [expr { $width - $left }]] left right
      }
      if { $orient in {MX R180} } {
        lassign [list [expr { $height - $top }] [expr { $height - $bottom }]] bottom top
      }
      lappend keepouts [odb::dbObstruction_create $block $v1 [expr { $x + $left - $keepout }] \
                          [expr { $y + $bottom - $keepout }] [expr { $x + $right + $keepout }] [expr { $y + $top + $keepout }]]
    }
  }
  puts "V1 keep-outs at clock gates: [llength $keepouts]"
  return $keepouts
}

proc remove_gate_via_keepouts { keepouts } {
  foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
  }
}
