source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/reporting.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_parasitics
set_false_path -setup -from [get_ports scan_en]

# EXTRACTION
# extract_parasitics drops the router's patch wires, so this session never writes a database. One
# extraction serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_OUT)
}
report_slack $::env(LABEL)
write_hold_slacks [file rootname $::env(SPEF_OUT)]_hold.txt
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end
