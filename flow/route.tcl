source [file dirname [info script]]/kit.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $::env(REPORTS)/route
file mkdir $reports

proc report_slack {stage} {
  foreach {corner check} {slow max fast min} {
    set scene [sta::find_scene $corner]
    utl::info FLW 401 [format "%s: worst %s slack %.1f ps, tns %.1f ps at the %s corner" $stage $check \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $check]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]] $corner]
  }
}

# GLOBAL ROUTE
# The reserved M7 bands are obstructions in the database, so the router keeps off them. Without
# -allow_congestion an overflow stops the stage here.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "global route"

# REPAIR AT GLOBAL ROUTE
# Left out. Hold repair on global-route parasitics ran single-threaded for over ten minutes on 1,620
# endpoints without finishing a pass, so misses found here are reported and left to an ECO.
write_guides $reports/route.guide

# ANTENNAS
# The ASAP7 technology LEF carries no antenna rules, so this check has nothing to measure.
check_antennas -report_file $reports/antenna_global.log

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -output_maze $reports/maze.log \
  -droute_end_iter 40 -verbose 1
check_antennas -report_file $reports/antenna.log

set drc_count 0
if {[file exists $reports/drc.rpt]} {
  set drc_report [open $reports/drc.rpt]
  while {[gets $drc_report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr drc_count
    }
  }
  close $drc_report
}
utl::info FLW 402 "detailed route: $drc_count violations"

write_db $::env(STAGE_OUT)

if {$drc_count > 0} {
  utl::error FLW 403 "detailed route left $drc_count violations, see $reports/drc.rpt"
}
