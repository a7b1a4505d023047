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

# EXTRACTION
# One extraction serves both corners, read into each of them.
proc extract {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

define_process_corner -ext_model_index 0 X
extract $reports/routed.spef
report_slack "routed"

set block [ord::get_db_block]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup >= 0.0 && $hold >= 0.0} {
  utl::info FLW 602 "no repair needed"
  write_db $::env(STAGE_OUT)
  exit
}

# REPAIR
# Cells are repaired on the extracted parasitics. Every net whose pins were added, resized or moved
# loses its wires and is routed again, and the rest of the routing stays.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_timing -setup -skip_last_gasp
unset_dont_use [get_lib_cells {*/HB*}]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells {*/HB*}]
detailed_placement

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 603 "[dict size $touched] nets rerouted after repair"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 40 -verbose 1
set drc_count [count_markers $reports/drc.rpt]
utl::info FLW 604 "eco detailed route: $drc_count violations"

extract $reports/repaired.spef
report_slack "after repair"

write_db $::env(STAGE_OUT)
