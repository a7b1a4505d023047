source flow/kit.tcl

read_db $::env(STAGE_IN)

# REGISTERS OF THE START DATABASE
set out [open $::env(REGISTERS_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isSequential]} {
    puts $out [$inst getName]
  }
}
close $out
