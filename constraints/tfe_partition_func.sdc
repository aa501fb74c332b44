# Sumbing-TFE partition, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs and register files have typical views only, so they get twice the derate of the cells.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Test controls
# Scan is off in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# The clock pin's driver is left out when the flow writes the timing views (TFE_TIMING_VIEWS set), because the model
# would count it into every arc while the top drives that pin from its own tree.
if {![info exists ::env(TFE_TIMING_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Spine edge
# Inputs come from spine registers, the pair's tap station or at worst one at the south end of the spine. A
# clock-to-output of about 55 ps, the spine run of about 300 ps to the farthest pair and about 70 ps of skew give an
# arrival of 424 ps (45%). Outputs go to spine registers over the same run, and 300 ps with about 25 ps of setup and
# 52 ps of skew and uncertainty give 377 ps (40%). Every pin is registered at the edge inside the partition, which
# then has 491 ps in and 538 ps out for a few buffers, so one set holds in all eight placements.
set spine_inputs [get_ports {rst_n tick_valid tick_index* tick_type* tick_payload* cfg_valid cfg_op* cfg_client* cfg_index* cfg_overflow_clear bist_enable bist_start scan_in*}]
set spine_outputs [get_ports {cfg_done cfg_subscribed cfg_pending cfg_error cfg_flush_busy cfg_overflow_count* cfg_init_done bist_done bist_fail* scan_out*}]
set_input_delay {*}$outside -max 424 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 377 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Outer edge
# These pins face the top's egress ports across the buffer strip of at most 10 um. The top's 424 ps port budget and
# about 48 ps for the strip give 472 ps (50%) in both directions.
set outer_inputs [get_ports {egress_ready client_ready*}]
set outer_outputs [get_ports {egress_valid egress_data*}]
set_input_delay {*}$outside -max 472 $outer_inputs
set_input_delay {*}$outside -min 0 $outer_inputs
set_output_delay {*}$outside -max 472 $outer_outputs
set_output_delay {*}$outside -min 0 $outer_outputs
