source [file dirname [info script]]/kit.tcl

read_db $::env(STAGE_IN)
read_sdc constraints/flow.sdc
set_parasitics

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# OpenROAD's scan_replace fails on this kit, so every DFFHQN is rebuilt as the SDFH of the same
# drive and Vt. SI stays open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive tag]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$tag] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain != 0} {
  utl::error FLW 301 "$plain flops have no scan twin"
}
global_connect
utl::info FLW 302 "$swapped flops replaced by scan flops"

write_db $::env(STAGE_OUT)
