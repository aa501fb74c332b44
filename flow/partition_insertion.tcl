# Mean register clock arrival of the routed partition from its clock pin, at the one corner that CORNER_LIBS names
# The budget views of the engine's repair stages count each port budget from it (flow/budget_views.py).
set ::clock_tree_built 1
source $::env(FLOW_DIR)/views.tcl
read_db $::env(INPUT_DB)
set_flow_parasitics
read_spef $::env(SPEF)
read_constraints $::env(SDC)
set file [open $::env(INSERTION) w]
puts $file [format %.1f [mean_clock_arrival clk]]
close $file
puts "mean register clock arrival from the pin: [format %.1f [mean_clock_arrival clk]] ps"
