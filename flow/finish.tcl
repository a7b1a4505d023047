source [file dirname [info script]]/kit.tcl

read_db $::env(STAGE_IN)
set_parasitics

# FILL
# Plain fillers only, because decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect

# FINAL CHECKS
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

set block [ord::get_db_block]
set counts [dict create cells 0 fill 0 taps 0 macros 0]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict incr counts macros
  } elseif {[string match FILLER* $name]} {
    dict incr counts fill
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
  } else {
    dict incr counts cells
  }
}
utl::info FLW 501 "final: $counts"

# DATABASE, DEF AND NETLIST
write_db $::env(STAGE_OUT)
write_def $::env(DEF_OUT)
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L TAPCELL_ASAP7_75t_L} $::env(NETLIST_OUT)

# ROUTED TIMING
# Extraction drops the router's patches from the database in memory, so it comes after the writes.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach {corner check} {slow max fast min} {
  set scene [sta::find_scene $corner]
  utl::info FLW 502 [format "routed: worst %s slack %.1f ps, tns %.1f ps at the %s corner" $check \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $check]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]] $corner]
}
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -digits 1
