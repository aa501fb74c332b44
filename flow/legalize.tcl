# Legalization after placement, repair and ECO steps
#
# The detailed placer searches 500 sites by 100 rows around a cell for a free site by default, 27 um each way in this
# kit, and stops the stage with DPL-0036 when a cell has none inside that window. A repair can leave a cell farther
# than that from the nearest free site: a buffer on a wire that crosses a macro (a partition is 201 x 144 um at the
# engine) or in a channel or strip that its buffers have filled. The window here spans the whole core, so such a cell
# goes to the nearest free site however far that is. The window only widens the search: the placer still takes
# the nearest free site that it finds.
#
# Each cell moved farther than the default window is named in the log with its distance, so that a far move is seen
# and the paths through it can be read. If legalization still fails, the database as it stood is written beside the
# stage's output (<output>.legalize_failed.odb) with the failed cells in a report, and the stage stops.

proc legalize_placement { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set window_x [expr { int(ceil(double([$core dx]) / $dbu)) }]
  set window_y [expr { int(ceil(double([$core dy]) / $dbu)) }]
  set default_um 27.0

  set before [dict create]
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      dict set before [$inst getName] [$inst getLocation]
    }
  }

  set failures "$::env(OUTPUT_DB).legalize_failures.json"
  if { [catch { detailed_placement -max_displacement [list $window_x $window_y] -report_file_name $failures } msg] } {
    set failed_db "$::env(OUTPUT_DB).legalize_failed.odb"
    write_db $failed_db
    utl::error FLW 40 "legalization failed ($msg); cells in $failures, database in $failed_db"
  }
  file delete -force $failures

  set far {}
  dict for {name location} $before {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      continue
    }
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) }]
    if { abs($x1 - $x0) > $default_um * $dbu || abs($y1 - $y0) > $default_um * $dbu } {
      lappend far [list $distance $name [expr { $x0 / double($dbu) }] [expr { $y0 / double($dbu) }] \
                     [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }]]
    }
  }
  puts [format "legalization: %d cells moved beyond the default window of %.0f um" [llength $far] $default_um]
  foreach entry [lrange [lsort -real -decreasing -index 0 $far] 0 19] {
    lassign $entry distance name x0 y0 x1 y1
    puts [format "  far move %-60s %7.1f um, (%.1f, %.1f) to (%.1f, %.1f)" $name $distance $x0 $y0 $x1 $y1]
  }
  return [llength $far]
}
