# Sumbing-TFE partition, functional mode, with egress_ready's input window as the engine delivers it (ps, fF)
# Read by the partition's repair stages from placement to the edge swaps (flow/flow.mk); the partition is signed off
# to constraints/tfe_partition_func.sdc. Every other constraint is that file's.
source [file join [file dirname [file dirname [file normalize [info script]]]] constraints tfe_partition_func.sdc]

# The engine's pin arrival, against the partition's mean register clock, at SS (max) and FF (min)
set_input_delay {*}$outside -max $::env(EDGE_READY_MAX_PS) [get_ports egress_ready]
set_input_delay {*}$outside -min $::env(EDGE_READY_MIN_PS) [get_ports egress_ready]
