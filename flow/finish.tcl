source [file dirname [info script]]/kit.tcl

read_db $::env(STAGE_IN)
set_parasitics

# FILL
# Plain fillers only, because decap cells placed after routing can break spacing to the wires. Each
# Vt flavour needs its own fillers to continue its implant.
set fillers [lmap tag $vt_tags {list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag}]
filler_placement [concat {*}$fillers]
global_connect

# FINAL CHECKS
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set counts [dict create cells 0 fill 0 taps 0 macros 0]
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match FILLER* $name]} {
    dict incr counts fill
    continue
  }
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
  } else {
    dict incr counts cells
  }
  set used_area [expr {$used_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
utl::info FLW 501 [format "final: %s, utilization %.1f%%" $counts [expr {100.0 * $used_area / $core_area}]]

# DATABASE, DEF AND NETLIST
write_db $::env(STAGE_OUT)
write_def $::env(DEF_OUT)
write_verilog -remove_cells [concat {*}$fillers $tap_cell] $::env(NETLIST_OUT)
