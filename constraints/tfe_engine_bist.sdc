# Sumbing-TFE engine, memory BIST mode (ps, fF)

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 28 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The directory SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]

# Test controls
# bist_enable is registered at the directory and inside every partition, so its change stays a timed path here and
# nothing else is held.
# Scan is off and the reset synchronizers are in use in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# Feed
set_input_delay {*}$outside -max 377 [get_ports {feed_valid feed_data*}]
set_input_delay {*}$outside -min 0 [get_ports {feed_valid feed_data*}]
set_output_delay {*}$outside -max 377 [get_ports feed_ready]
set_output_delay {*}$outside -min 0 [get_ports feed_ready]

# Egress
set_input_delay {*}$outside -max 424 [get_ports {egress_ready* client_ready*}]
set_input_delay {*}$outside -min 0 [get_ports {egress_ready* client_ready*}]
set_output_delay {*}$outside -max 424 [get_ports {egress_valid* egress_data*}]
set_output_delay {*}$outside -min 0 [get_ports {egress_valid* egress_data*}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports
set_input_delay {*}$outside -max 472 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 472 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The chains move only in shift mode, which times these ports against its own 5 ns clock. Here they carry nothing,
# and the runs to the partitions' chains would otherwise be held to the functional cycle. Hold stays checked, since
# the first flop of each chain still samples its scan input.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# Resets
# Both raw resets are asynchronous and reach only the first stage of their two-flop synchronizer here. The zero input
# delay without a reference pin only gives the timer a start, so the bound counts from the port's own edge. One core
# period keeps the run from the south-end port short and deassertion is seen within a known cycle. Hold has no
# meaning for an asynchronous edge.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]
set_max_delay -ignore_clock_latency 943 -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# APB to core crossing
# The clocks are asynchronous, so crossing paths get a bound in place of a timed check, and hold has no meaning.
# Request and acknowledge pass two-flop synchronizers, and the fields they qualify are held meanwhile. Every path
# starts at a flop in either direction, since the core copies address, write data and direction from APB-side
# registers loaded as the request rises. One core period in each direction keeps the runs short, and the copy comes
# at least two core cycles after the request is first sampled.
set_max_delay -ignore_clock_latency 943 -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# Partition outputs held constant
# Each partition ties bit 79 of its update word (the client field's top bit) to 0 while CLIENTS is 16, so its timing
# view has no arc to that pin and the engine's matching outputs would stand unconstrained. The partition's own
# sign-off lists the bit as a constant output.
set_case_analysis 0 [get_pins u_part*/egress_data[79]]
