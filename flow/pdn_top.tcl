# Engine taps and power grid
source $::env(FLOW_DIR)/views.tcl
read_db $::env(INPUT_DB)

# Taps, end caps and keep-outs around the partitions and directory macros
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.16 \
  -halo_width_y 0.54

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine grid and the mesh
# The spine repeats the partition's rails and straps up to M7. M8 and M9 carry power only and form a mesh
# over the whole die, whose M9 straps are the engine's supply pins. The sign-off's drop analysis draws each
# partition's 116 mW at its centre line, where the mesh meets its M7 straps, so the M9 straps carry that current
# from the chip's bump rows, wherever they fall, to those lines. M8 and M9 straps are 1.6 um wide with 1.1 um
# between them, the widest that the deck's 1 um spacing for long edges allows at a 5.4 um pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches above M6
# pdngen's default via arrays break the deck's cut spacing there: V6 wants 45 nm between cuts and V8 more.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions
# The mesh drops from M8 onto each partition's M7 supply straps. The spine's M5 and M6 straps stop 2.16 um short
# of every partition's east and west edges, because a strap that ended level with a partition pin on the edge left
# the router no way out of that pin (53 spacing markers on the east partitions' egress pins that never cleared).
# The north and south edges have no pins, and there the straps stop 0.54 um short: at 2.16 um the M5 straps missed
# the lower rails of the 5.4 um rows between stacked partitions, which were then fed from one end over 210 um
# (51.6 mV at a clock load there in r12).
define_pdn_grid -name partition -voltage_domains CORE -macro -cells tfe_partition -halo {2.16 0.54 2.16 0.54}
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch {0.08 0.08}

# Directory SRAMs
# Straps count from the halo's edge. At an offset of 0.6 um the last pair over the 20.33 um wide macro ended past
# its M4 rails, and pdngen dropped 434 vias there (PDN-0195). At 0.3 um every pair lies over the rails.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_2048x39 -halo {2.16 0.54 2.16 0.54}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# A via that pdngen drops leaves a macro rail unfed, so any such warning stops the stage.
utl::teeStringBegin
pdngen
set log [utl::teeStringEnd]
if { [regexp {PDN-0195} $log] } {
  utl::error FLW 9 "pdngen removed vias: [regexp -all {PDN-0195} $log] warnings"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT_DB)
