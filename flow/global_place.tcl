source [file dirname [info script]]/kit.tcl

read_db $::env(STAGE_IN)
read_sdc constraints/flow.sdc
set_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
remove_buffers
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
source [file dirname [info script]]/stitch.tcl
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $::env(STAGE_OUT)
