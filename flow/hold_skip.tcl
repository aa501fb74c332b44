# Nets that the hold repair of the tree and global-route stages leaves alone
# HOLD_REPAIR_SKIP_PINS names pins whose hold is left to the hold ECO on extracted wires. Their nets, the driving
# port buffer and its input net are held by dont_touch during the repair.
proc hold_repair_skip { hold } {
  if { ![info exists ::env(HOLD_REPAIR_SKIP_PINS)] || $::env(HOLD_REPAIR_SKIP_PINS) eq "" } {
    return
  }
  set nets {}
  set cells {}
  foreach pin [get_pins $::env(HOLD_REPAIR_SKIP_PINS)] {
    set net [get_nets -of_objects $pin]
    lappend nets $net
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      lappend cells $cell
      lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  if { $hold } {
    set_dont_touch $nets
    set_dont_touch $cells
    puts "hold repair leaves [llength $nets] nets and [llength $cells] cells at $::env(HOLD_REPAIR_SKIP_PINS)"
  } else {
    unset_dont_touch $nets
    unset_dont_touch $cells
  }
}
