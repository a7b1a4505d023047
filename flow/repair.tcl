source [file dirname [info script]]/kit.tcl

read_db $::env(STAGE_IN)
read_sdc constraints/flow.sdc
set_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design

# SETUP AT THE SLOW CORNER
repair_timing -setup -skip_last_gasp

# HOLD AT THE FAST CORNER
# The SRAM clock pins will hang on an early branch of the tree. Their planned lead is modelled
# here only, so that hold repair leaves their registered inputs alone.
set_clock_latency -$sram_clock_lead [get_pins -hierarchical */u_macro/*clk]
repair_timing -hold -hold_margin $hold_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement

write_db $::env(STAGE_OUT)
