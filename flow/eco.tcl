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
set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $eco_hold_margin}]

# EXTRACTED PARASITICS
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_IN)
}
report_slack "routed"

# CELLS BEFORE REPAIR
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Unchanged cells are locked while the new ones are legalised, so that no routed cell moves.
global_route -start_incremental
unset_dont_use [get_lib_cells {*/HB*}]
repair_timing -hold -hold_margin $margin -skip_pin_swap -skip_gate_cloning
set_dont_use [get_lib_cells {*/HB*}]

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 410 "eco: [llength $changed] cells added or resized with a hold margin of $margin ps"

if {[llength $changed]} {
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The wires of every net on a changed cell are removed, and only those nets are routed again.
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 411 "eco: [llength $nets] nets to route again"
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt
  detailed_route -output_drc $reports/drc.rpt -droute_end_iter 40 -verbose 1
  utl::info FLW 412 "eco: detailed route, [count_markers $reports/drc.rpt] violations"
} else {
  global_route -end_incremental
}

write_db $::env(STAGE_OUT)
