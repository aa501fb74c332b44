# Fill, final database, DEF, netlist and parasitics
source $::env(FLOW_DIR)/views.tcl
read_db $::env(INPUT_DB)
set reports $::env(REPORT_DIR)
set stem [file rootname $::env(OUTPUT_DB)]

# Filler cells of every threshold flavour close the rows, so each n-well and implant runs unbroken. Decaps are
# left out, since after routing they can land too close to wires.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# A net that shares an instance's name is misread in SPEF, where NET:NODE looks like INSTANCE:PIN.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] ne "NULL" } {
    puts "net [$net getName] renamed net_[$net getName]: an instance has its name"
    $net rename net_[$net getName]
  }
}

# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(OUTPUT_DB)
write_def $stem.def
write_verilog $stem.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef

# Layout picture
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/6_final.png
