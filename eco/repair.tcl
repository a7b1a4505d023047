source flow/kit.tcl
source flow/reporting.tcl
source eco/common.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_false_path -setup -from [get_ports scan_en]

set block [ord::get_db_block]
set reports $::env(REPORTS)

# EXTRACTED PARASITICS
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_IN)
}
report_slack "eco routed"

# REPAIR OF THE PATCH
# Cells that the ECO session did not add count as released, and stay held.
set list [open $reports/eco_cells.txt]
set patch [dict create]
foreach name [split [string trim [read $list]] \n] {
  dict set patch $name 1
}
close $list
set released [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $patch [$inst getName]]} {
    dict set released [$inst getName] 1
  }
}

set before [snapshot]
global_route -start_incremental
hold_released $released
repair_design
limit_to_patch $released
repair_timing -setup -skip_last_gasp
hold_released_cells $released 0
unset_dont_use [get_lib_cells {*/HB*}]
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use [get_lib_cells {*/HB*}]
release_held

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]] && ![dict exists $patch [$inst getName]]} {
    lappend added $inst
  }
}
utl::info FLW 740 "eco: [llength $added] cells added on extracted parasitics"
if {[llength $added]} {
  set kept [lmap name [dict keys $patch] {expr {[$block findInst $name] ne "NULL" ? [$block findInst $name] : [continue]}}]
  legalize_new_cells [concat $added $kept]

  # Routing only the changed nets did not converge here either (24 nets, and a scan enable net after
  # DRT-1231: 721 markers after iteration 0, 596 after iteration 1), so every net is routed again.
  # The incremental global route reported congestion here after a full detailed route (GRT-0116) and
  # stopped the session, so the detailed router decides.
  set rerouted [changed_nets $before]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend rerouted $net
    }
  }
  set rerouted [lsort -unique $rerouted]
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair.rpt
  lappend rerouted {*}[detailed_route_changed $reports/repair 40]
  set rerouted [lsort -unique $rerouted]
} else {
  set rerouted {}
  global_route -end_incremental
}
report_changes $before $rerouted $reports/changes_repair.txt

write_db $::env(STAGE_OUT)
