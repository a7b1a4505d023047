source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/reporting.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# The flow leaves scan_en free at the functional period. Sign-off times it only in shift mode, at
# 10 ns, and holds it at 0 in func mode, so its setup paths to the scan and clock-gate enables are
# not repaired here.
set_false_path -setup -from [get_ports scan_en]

set reports $::env(REPORTS)/route
file mkdir $reports

# PIN ACCESS
pin_access

# GLOBAL ROUTE
# The reserved M7 bands are obstructions in the database, so the router keeps off them. Without
# -allow_congestion an overflow stops the stage here.
# Metal 2 takes most of the cells' pin access, so it is kept emptier than the layers above it.
set_global_routing_layer_adjustment $signal_layers 0.25
set_global_routing_layer_adjustment M2 $m2_adjustment
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "global route"

# CLOCK SLEW
# Reported only. Resizing clock buffers on global-route parasitics, or adding a split net, stopped
# the next repair_design with EST-0104, so the repair stays with the clock-tree stage.
source [file dirname [info script]]/clock_slew.tcl
report_clock_slew $route_slew_target

# REPAIR AT GLOBAL ROUTE
# The routed clock tree skews the registers differently from the estimate that hold was repaired
# on, so hold is repaired again on global-route parasitics, with the same delay cells.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_design.rpt
estimate_parasitics -global_routing
report_clock_slew $route_slew_target

repair_timing -setup -skip_last_gasp
unset_dont_use [get_lib_cells {*/HB*}]
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use [get_lib_cells {*/HB*}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_timing.rpt
estimate_parasitics -global_routing
report_slack "repaired at global route"
write_hold_slacks $reports/hold_global_route.txt
write_guides $reports/route.guide

# ANTENNAS
# The ASAP7 technology LEF carries no antenna rules, so this check has nothing to measure.
check_antennas -report_file $reports/antenna_global.log

# DETAILED ROUTE
# A marker report after every iteration shows where the first iterations leave their markers.
detailed_route -output_drc $reports/drc.rpt -output_maze $reports/maze.log \
  -droute_end_iter 40 -drc_report_iter_step 1 -verbose 1
check_antennas -report_file $reports/antenna.log

set drc_count [count_markers $reports/drc.rpt]
utl::info FLW 402 "detailed route: $drc_count violations"

write_db $::env(STAGE_OUT)
