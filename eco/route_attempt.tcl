source flow/kit.tcl
source flow/reporting.tcl
source eco/common.tcl

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set reports $::env(REPORTS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set file [open $::env(SNAPSHOT_IN)]
set before [read $file]
close $file

# NETS OF THE PATCH
# From its fourth iteration on, the detailed router may rip up every net that has guides, kept nets
# included. The nets of the patch get new guides, and every other net loses its guides and keeps its
# wires, so that the router can move only the nets of the patch.
set changed [remove_changed_wires $before]
set routed [dict create]
foreach net $changed {
  dict set routed [$net getName] 1
  $net clearGuides
}
set_global_routing_layer_adjustment $signal_layers 0.25
set_global_routing_layer_adjustment M2 $m2_adjustment
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_attempt.rpt -verbose

set held 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $routed [$net getName]]} {
    $net clearGuides
    incr held
  }
}
utl::info FLW 745 "eco: [llength $changed] nets routed again, $held nets hold their wires"

# DETAILED ROUTE
detailed_route -output_drc $reports/attempt_drc.rpt -droute_end_iter 15 -drc_report_iter_step 1 -verbose 1
set markers [count_markers $reports/attempt_drc.rpt]
utl::info FLW 746 "eco: routing attempt, [llength $changed] nets, $markers violations"
write_db $::env(STAGE_OUT)
