source [file dirname [info script]]/kit.tcl

read_db $::env(STAGE_IN)
read_sdc constraints/func.sdc
set_parasitics
estimate_parasitics -placement

# SRAM POWER
# The SRAM views carry no usable power, so each instance draws its budget from the specification.
set macro_power {fakeram7_256x256 2.5e-3 fakeram7_64x256 1.5e-3 fakeregfile_128x64 1.5e-3}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner slow
  }
}

# STATIC DROP
# Every M9 pin is a source, as when the top's grid lands on the block's pins.
set reports $::env(REPORTS)
file mkdir $reports
report_power -corner slow > $reports/power.txt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type FULL \
    -voltage_file $reports/ir_$net.csv -error_file $reports/ir_$net.rpt
}
