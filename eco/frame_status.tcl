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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(REPORTS)
set before [snapshot]
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] 1
}

# CONES FROM THE PATCHED SYNTHESIS
set cone_registers {}
set cone_gates {}
set cone_sources [dict create]
proc cone_register {name kind master pins clock} {
  lappend ::cone_registers [list $name $kind $master $pins $clock]
}
proc cone_gate {name master pins} {
  lappend ::cone_gates [list $name $master $pins]
}
proc cone_source {net args} {
  dict set ::cone_sources $net $args
}
source $::env(CONES_IN)

remove_fillers
global_route -start_incremental

# NETS OF THE PATCH
# A source net of the patched synthesis is the output of a register, macro or port that the database
# already has, or of a new register. Every other net of the cones is created.
set nets [dict create]
dict for {name source} $cone_sources {
  lassign $source kind owner pin
  if {$kind eq "port"} {
    dict set nets $name [[$block findBTerm $owner] getNet]
    continue
  }
  set inst [$block findInst $owner]
  if {$inst eq "NULL"} {
    if {[lsearch -exact -index 0 $cone_registers $owner] < 0} {
      utl::error FLW 710 "eco: $owner drives $name in the patched synthesis and is not in the database"
    }
    continue
  }
  dict set nets $name [[$inst findITerm $pin] getNet]
}
set created 0
proc patch_net {name} {
  if {![dict exists $::nets $name]} {
    dict set ::nets $name [odb::dbNet_create $::block eco_net_[incr ::created]]
  }
  return [dict get $::nets $name]
}

# REGISTERS
# New flops become the scan flop of the same drive and Vt, as in the scan stage. A released register
# keeps its cell and gets its new input logic.
set new_flops {}
set old_inputs {}
foreach register $cone_registers {
  lassign $register name kind master pins clock
  if {$kind eq "new"} {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive tag]} {
      utl::error FLW 711 "eco: new register $name is a $master"
    }
    if {$clock ne {port clk}} {
      utl::error FLW 712 "eco: new register $name is clocked by $clock, not by the clock port"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$tag] $name]
    lappend new_flops $inst
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 713 "eco: released register $name is not in the database"
    }
  }
  foreach {pin net} $pins {
    if {$pin in {CLK GCLK}} {
      continue
    }
    if {$kind ne "new" && $pin ni {D ENA}} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$kind ne "new"} {
      lappend old_inputs [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect [patch_net $net]
  }
}

# HIERARCHY
# The released database keeps an empty module instance for every RTL instance, and the timer finds a
# cell of an extracted parasitics file through them. Without one for a new RTL instance, the pins of
# its flops read no parasitics (STA-1648).
foreach inst $new_flops {
  set scope [lindex [split [$inst getName] /] 0]
  if {[$block findModInst $scope] eq "NULL"} {
    odb::dbModInst_create [$block getTopModule] [odb::dbModule_create $block tdec_$scope] $scope
  }
}

# GATES
set new_gates {}
foreach gate $cone_gates {
  lassign $gate name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] eco_[regsub -all {[^A-Za-z0-9_]} $name _]]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [patch_net $net]
  }
  lappend new_gates $inst
}
global_connect

# DEAD GATES
# The released input logic of a changed register is removed back to the first gate that still has a
# load. Registers, clock cells, macros and physical cells are never removed.
set removed {}
set queue $old_inputs
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [net_loads $net]]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [llength [net_loads $net]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
utl::info FLW 720 [format "eco: %d new registers, %d new gates, %d gates removed" \
  [llength $new_flops] [llength $new_gates] [llength $removed]]

# PLACEMENT
# A new cell starts at the mean of the cells it connects to over nets of up to 20 pins, so that the
# reset and other wide nets do not pull it, and legalization moves only new cells.
set new_cells [concat $new_flops $new_gates]
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_cells {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 20} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
          lassign [inst_center $neighbour] neighbour_x neighbour_y
          set x [expr {$x + $neighbour_x}]
          set y [expr {$y + $neighbour_y}]
          incr count
        }
      }
    }
    if {$count} {
      $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    utl::error FLW 714 "eco: [$inst getName] connects to no placed cell"
  }
}

# CLOCK, SCAN ENABLE AND SCAN CHAINS
# Each new flop goes ahead of the nearest flop of the shortest chain, so that the chains stay within one
# flop of each other, and takes that flop's clock leaf net and scan enable. Launch and capture of the
# new scan link then share a leaf net. The new flop is placed beside that flop, since a flop left at
# the centre of its data connections read 92.8 ps of clock slew at TT on its leaf net. In a first run the new flop took the leaf of the nearest flop
# and the link to the next chain flop crossed two leaves 49 ps apart at FF, which left -24.4 ps of hold
# after extraction. Only released flops clocked by clk without a clock gate qualify, and a leaf net takes
# at most 3 new flops, to keep its slew and the arrival of its registers.
set ungated [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]
      && [clock_is_ungated [[$inst findITerm CLK] getNet]]} {
    dict set ungated [$inst getName] 1
  }
}
set chains [trace_chains $scan_chains]
set lengths [lmap chain $chains {llength $chain}]
set added_flops [dict create]
foreach inst [lsort -command compare_x $new_flops] {
  set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
  set candidates [lmap flop [lindex $chains $shortest] {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    expr {![dict exists $ungated [$flop getName]]
      || ([dict exists $added_flops $leaf] && [dict get $added_flops $leaf] >= 3) ? [continue] : $flop}
  }]
  set next [nearest_inst $inst $candidates]
  $inst setLocation {*}[$next getLocation]
  set leaf [[$next findITerm CLK] getNet]
  dict incr added_flops [$leaf getName]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]

  set si [$next findITerm SI]
  set net [$si getNet]
  $si disconnect
  [$inst findITerm SI] connect $net
  set link [[$inst findITerm QN] getNet]
  if {$link eq "NULL"} {
    set link [odb::dbNet_create $block eco_scan_[incr created]]
    [$inst findITerm QN] connect $link
  }
  $si connect $link
  lset lengths $shortest [expr {[lindex $lengths $shortest] + 1}]
  utl::info FLW 722 "eco: [$inst getName] ahead of [$next getName] in chain $shortest, on [$leaf getName]"
}
utl::info FLW 723 "eco: chain lengths $lengths"
legalize_new_cells $new_cells

# TIMING ON GLOBAL ROUTE
# Only the patch is repaired: released cells and the nets with no pin on a new cell are held. The
# patch's hold endpoints read up to 35 ps less slack on extracted parasitics than on global-route
# estimates (u_frame_status/buffer_status0[0]/D, -19.5 ps at FF after a repair to 15 ps), so they get
# 40 ps of margin here. The repair of slew and load comes first, with margin, since a new flop placed
# beside its chain neighbour can drive a long net (404 ps of slew against 320 on extracted parasitics
# where global-route estimates found 4 nets over). With margin it can stop on a net whose loads it
# may not buffer (RSZ-3006), and then repairs without margin.
set patch_hold_margin 40
global_route -end_incremental -congestion_report_file $reports/congestion_edit.rpt
estimate_parasitics -global_routing
report_slack "eco placed"
hold_released $released
if {[catch {repair_design -slew_margin 20 -cap_margin 10} error]} {
  utl::warn FLW 747 "eco: slew repair with margin stopped ($error), repaired again without margin"
  repair_design
}
limit_to_patch $released
repair_timing -setup -skip_last_gasp
hold_released_cells $released 0
unset_dont_use [get_lib_cells {*/HB*}]
repair_timing -hold -hold_margin $patch_hold_margin
set_dont_use [get_lib_cells {*/HB*}]
release_held

global_route -start_incremental
set repaired {}
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]] && ![dict exists $new_names [$inst getName]]} {
    lappend repaired $inst
  }
}
legalize_new_cells $repaired

# The placed and repaired patch is kept before routing, so that routing can be tried again from it.
write_db [file dirname $::env(STAGE_OUT)]/edit_placed.odb

# ROUTING
# Routing only the nets whose pins changed, and then also the nets whose wires cross a new cell, left
# 1,498 and 654 markers after one and two iterations, and the router stopped on pins without access
# points of nets that it had ripped up (DRT-1231). Every routed net is therefore routed again from its
# global-route guides, as in the release 1.0 ECO stage, and the nets of the patch are counted apart.
set changed [remove_changed_wires $before]
set rerouted $changed
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend rerouted $net
  }
}
utl::info FLW 741 "eco: [llength $changed] nets of the patch, [llength $rerouted] nets routed again in all"
global_route -end_incremental -congestion_report_file $reports/congestion_route.rpt
lappend rerouted {*}[detailed_route_changed $reports/edit 40]
set rerouted [lsort -unique $rerouted]
report_changes $before $rerouted $reports/changes_edit.txt

# Cells that the ECO added, for the repair on extracted parasitics.
set list [open $reports/eco_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    puts $list [$inst getName]
  }
}
close $list

write_db $::env(STAGE_OUT)
