# Partition taps and power grid
source $::env(FLOW_DIR)/views.tcl
read_db $::env(INPUT_DB)

# Macro legality
# Each macro is placed and fixed, on the manufacturing grid, inside the core and clear of every other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    utl::error FLW 3 "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    utl::error FLW 4 "macro $name is off the manufacturing grid"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
         || [$box yMax] > [$core yMax] } {
    utl::error FLW 5 "macro $name lies outside the core"
  }
  foreach other $macros {
    set bound [$other getBBox]
    if { $other != $inst && [$box xMin] < [$bound xMax] && [$bound xMin] < [$box xMax] \
           && [$box yMin] < [$bound yMax] && [$bound yMin] < [$box yMax] } {
      utl::error FLW 6 "macro $name overlaps [$other getName]"
    }
  }
}

# Taps, end caps and macro keep-outs
# Rows stop 2.16 um short of a macro's sides, which leaves the pins' escape tracks free of cells, and two rows
# short of its ends.
set keepout_x 2.16
set keepout_y 0.54
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $keepout_x \
  -halo_width_y $keepout_y

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Rails on M1 and M2, M5 and M6 straps, and M7 straps that the top reaches as the partition's supply pins.
# Pitches follow the static drop at the partition's 0.75% share. With M5 and M6 at 5.4 um and M7 at 10.8 um, the
# drop was 8.64 mV (1.23%) at the flag register files on the south edge, the M6 straps and M6-M7 cuts between
# the M7 pins carrying most of it, and 5.6 mV at the SRAM clock buffers in the west channel, 3.6 um of thin rail
# away from the nearest M5 strap. The same solver on the routed r12 partition with this grid gave 3.40 mV
# (M5 at 2.7 um: 2.2 mV at those buffers; M7 at 5.4 um and M6 at 2.7 um: 3.4 mV at the register files).
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts at pdngen's default pitch stand 34 nm apart where the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM grid
# The macros' M4 supply rails take vias from M5 straps laid densely over each macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo [list $keepout_x $keepout_y $keepout_x $keepout_y]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT_DB)
