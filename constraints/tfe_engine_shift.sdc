# Sumbing-TFE engine, scan shift mode (ps, fF)

# Core clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
# The tester drives both clocks from one edge, so apb_clk runs in phase with clk and the two are timed together.
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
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
# Every flop shifts, and test_mode hands the raw port resets to the registers, so the tester controls them directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# Core-side ports
set core_inputs [get_ports {rst_n feed_valid feed_data* egress_ready* client_ready* test_mode scan_en scan_in*}]
set core_outputs [get_ports {feed_ready egress_valid* egress_data* scan_out*}]
set_input_delay {*}$outside -max 2500 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 2500 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# APB
set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 2500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Partition outputs held constant
# Each partition ties bit 79 of its update word (the client field's top bit) to 0 while CLIENTS is 16, so its timing
# view has no arc to that pin and the engine's matching outputs would stand unconstrained. The partition's own
# sign-off lists the bit as a constant output.
set_case_analysis 0 [get_pins u_part*/egress_data[79]]

# Functional inputs between the two clocks
# With scan_en at 1 every scan flop takes its scan input, so the functional inputs that one clock's registers take
# from the other's are not sampled in this mode: the core's copy registers of the APB request, and the first stages
# of the synchronizers in both directions. Their hold check between trees that arrive about 500 ps apart (r10, r12)
# has no meaning here. Setup stays timed, and so do the scan paths between the two clocks, through their lockup
# latches.
set_false_path -hold -from [get_clocks apb_clk] \
  -to [get_pins {access_address*/D access_wdata*/D access_write*/D u_mode.u_seen_sync.stage1*/D u_crossing.u_request_sync.stage1*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_apb.u_*_sync.stage1*/D}]

# First stages of the reset synchronizers
# test_mode at 1 passes each raw reset straight to the registers, so what a synchronizer's first stage samples from
# its reset port reaches no register in this mode (scripts/prove_reset_bypass.sh proves it for every state of the
# synchronizer). The raw resets' paths to the registers stay timed.
set_false_path -hold -from [get_ports {rst_n apb_rst_n}] -to [get_pins {u_core_reset.stage1*/D u_apb_reset.stage1*/D}]
