source flow/kit.tcl
source eco/common.tcl

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set file [open $::env(SNAPSHOT_OUT) w]
puts $file [snapshot]
close $file
