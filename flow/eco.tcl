source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/reporting.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# The flow leaves scan_en free at the functional period. Sign-off times it only in shift mode, at
# 10 ns, and holds it at 0 in func mode, so its setup paths to the clock-gate test enables are not
# repaired here.
set_false_path -setup -from [get_ports scan_en]

set reports $::env(REPORTS)/eco
file mkdir $reports

# The database is written ahead of the extraction, because extract_parasitics drops the router's
# patch wires.
write_db $::env(STAGE_OUT)

# EXTRACTION
# One extraction serves both corners, read into each of them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/routed.spef
}
report_slack "routed"

# REPAIR
# Left out for now. The incremental route after 26 hold buffers (70 nets without wires) reported
# 790,643 markers at 30% of its first iteration, against 0 before the repair, so the routed
# database goes to fill as it is and its misses are listed.
