# Synthesis of one level, run as: yosys -c flow/synth.tcl
yosys -import

set top $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set period $::env(CLOCK_PERIOD_PS)
set map_libs $::env(SYNTH_LIBS)
set flop_lib $::env(SYNTH_FLOP_LIB)
set dont_use $::env(DONT_USE_CELLS)

# Cells and macros as black boxes
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Hard partitions as black boxes
# A port-only copy is made from the block's own RTL first, so the instance carries no parameters.
foreach module $::env(SYNTH_BLACKBOXES) {
  read_slang -D SYNTHESIS --ignore-assertions --top $module {*}$::env(BLACKBOX_RTL)
  blackbox $module
  delete =* =A:blackbox %d
}

# Design sources
# The frontend flattens as it elaborates unless some module must stay whole.
set keep_modules [expr { [info exists ::env(SYNTH_KEEP_MODULES)] ? $::env(SYNTH_KEEP_MODULES) : {} }]
set hierarchy_args [expr { [llength $keep_modules] ? {--keep-hierarchy} : {} }]
read_slang -D SYNTHESIS --ignore-assertions {*}$hierarchy_args --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Modules kept whole through optimization
# The four pair stations take identical inputs, so a flat netlist would merge their registers into one station.
# They stay modules until mapping is done and are flattened at the end.
# The frontend names each instance's module after its path (tfe_pair_station$tfe_engine.g_station[0].u_station).
foreach module $keep_modules {
  select -assert-min 1 $module $module\$*
  setattr -mod -set keep_hierarchy 1 $module $module\$*
}

# Generic synthesis
# The hard partition stays a black box at the top, everything else is flattened.
synth -top $top -flatten -run :fine
synth -top $top -flatten -noabc -run fine:
chformal -remove
opt -purge

# Register names follow the RTL
# Renaming from the driven wire before flop mapping keeps the register names that equivalence checking matches on.
yosys rename -wire
opt_clean -purge

# Flops
# DFFHQx4 has no scan twin, so every register maps to DFFHQN and is swapped to SDFH on the database.
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Logic mapping for delay
# No adder map: ripple adders from FAx1 and HAxp5 are slower than ABC's own mapping at SS.
setundef -zero
set abc_lib_args {}
foreach lib $map_libs {
  lappend abc_lib_args -liberty $lib
}
abc -D $period {*}$abc_lib_args {*}$dont_use_args
setundef -zero

# Kept modules join the flat netlist, after the last pass that merges cells.
foreach module $keep_modules {
  setattr -mod -unset keep_hierarchy $module $module\$*
}
flatten

# Netlist clean-up
# Only internal nets are split, so ports stay buses and the netlist, LEF and timing views name bits alike.
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $out_dir/reports/synth_check.txt check
tee -o $out_dir/reports/synth_stat.txt stat {*}$abc_lib_args -liberty $flop_lib
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
