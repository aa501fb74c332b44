# Sumbing-TFE partition, scan shift mode (ps, fF)

# Core clock
create_clock -name clk -period 5000 [get_ports clk]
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
# Every flop shifts, and the top hands the raw port reset to rst_n in test mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Every port
# The engine gives its own ports half the shift period, and in this mode its scan ports and its raw reset reach the
# partitions' pins through the top's wires and buffers alone: scan_in and rst_n from the engine's ports, scan_out to
# them. Those feedthroughs took up to 565.8 ps in the eight placements of r23 (rst_n into u_part6, scan_out[5] of
# u_part7 558.5 ps; make check-port-budgets), so the partition's pins get 70% of the period, 3,500 ps, in both
# directions, and the partition keeps 1,500 ps for its own side of each path.
set_input_delay {*}$outside -max 3500 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 3500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
