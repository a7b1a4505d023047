set targets_dir $::env(TARGETS)
file mkdir $targets_dir

# TARGETS
# Sign-off times one corner at a time, and its port budgets count from the register nearest the
# mean clock arrival at that corner. The flow's two-corner sessions pick another register, so the
# misses that sign-off would see are found in sessions of one corner and one mode each.
if {[info exists ::env(CORNER)]} {
  source [file dirname [info script]]/settings.tcl
  source $platform_dir/liberty_suppressions.tcl
  set corner $::env(CORNER)
  set mode $::env(MODE)
  foreach tag $vt_tags {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${tag}VT_${corner}_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
  read_db $::env(STAGE_IN)
  read_spef $::env(SPEF_IN)
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc

  set data_slew_target 300.0    ;# ps at SS, the kit's limit is 320 ps
  set clock_slew_target 55.0    ;# ps at TT, sign-off allows 60 ps
  set sram_lead_margin 3.0      ;# ps at FF over the planned lead

  set targets [open $targets_dir/${corner}_$mode.txt w]
  switch $corner {
    FF {
      foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
          -slack_max 0] {
        set slack [get_property $path slack]
        puts $targets [list hold [get_full_name [get_property $path endpoint]] [format %.2f $slack] 0]
      }

      # The lead is the mean early arrival of the registers less the late arrival at an SRAM
      # clock pin.
      set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
      set macro_names [lmap cell $macros {get_full_name $cell}]
      set early {}
      foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_full_name [get_cells -of_objects $pin]] ni $macro_names} {
          lappend early [get_property $pin arrival_min_rise]
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
      foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ni {clk rclk wclk}} {
          continue
        }
        set lead [expr {$mean - [get_property $pin arrival_max_rise]}]
        if {$lead < $sram_clock_lead + $sram_lead_margin} {
          puts $targets [list sram [get_full_name $pin] [format %.2f $lead] [expr {$sram_clock_lead + $sram_lead_margin}]]
        }
      }
    }
    SS {
      foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
          -slack_max 0] {
        set slack [get_property $path slack]
        puts $targets [list setup [get_full_name [get_property $path endpoint]] [format %.2f $slack] 0]
      }
      foreach net [get_nets -hierarchical *] {
        set worst 0.0
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        if {$worst > $data_slew_target} {
          puts $targets [list slew [get_full_name $net] [format %.1f $worst] $data_slew_target]
        }
      }
    }
    TT {
      set worst [dict create]
      foreach pin [all_registers -clock_pins] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set net [get_full_name [get_nets -of_objects $pin]]
        if {$slew > $clock_slew_target && (![dict exists $worst $net] || $slew > [dict get $worst $net])} {
          dict set worst $net $slew
        }
      }
      dict for {net slew} $worst {
        puts $targets [list clock $net [format %.1f $slew] $clock_slew_target]
      }
    }
  }
  close $targets
  exit
}

# EDIT SESSION
# The edits are made at FF with the functional constraints, as sign-off times hold, so that the
# hold repair counts the input budgets from sign-off's reference register.
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/reporting.tcl
source $platform_dir/liberty_suppressions.tcl
foreach tag $vt_tags {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${tag}VT_FF_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $::env(STAGE_IN)
read_spef $::env(SPEF_IN)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
report_worst_slack -min

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(REPORTS)
file mkdir $reports

set targets {}
foreach file [lsort [glob -nocomplain $targets_dir/*.txt]] {
  set list [open $file]
  while {[gets $list line] >= 0} {
    lappend targets $line
  }
  close $list
}
utl::info FLW 770 "signoff eco: [llength $targets] targets"

proc db_net {name} {
  return [sta::sta_to_db_net [get_nets $name]]
}

proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc load_center {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# CLOCK SLEW
# The slow leaf nets run long on M2 and M3 from a driver far from their registers. Moving the
# driver to the centre of its loads puts the long run on its input net, which stays on the clock
# layers, and adds no stage to the insertion.
foreach target $targets {
  lassign $target kind name value limit
  if {$kind ne "clock"} {
    continue
  }
  set net [db_net $name]
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    utl::warn FLW 771 "signoff eco: $name at $value ps of clock slew has no buffer to move"
    continue
  }
  lassign [load_center [net_loads $net]] x y
  set width [[$driver getMaster] getWidth]
  set height [[$driver getMaster] getHeight]
  $driver setLocation [expr {round($x - $width / 2.0)}] [expr {round($y - $height / 2.0)}]
  utl::info FLW 772 [format "signoff eco: %s at %.1f ps of clock slew, %s moved to (%.1f, %.1f)" \
    $name $value [$driver getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# DATA SLEW
# A buffer half way from the driver to the centre of the loads splits the wire.
set slew_buffers 0
foreach target $targets {
  lassign $target kind name value limit
  if {$kind ne "slew"} {
    continue
  }
  set net [db_net $name]
  set loads [net_loads $net]
  lassign [load_center $loads] load_x load_y
  lassign [[net_driver $net] getLocation] x y
  set x [expr {($x + $load_x) / 2.0}]
  set y [expr {($y + $load_y) / 2.0}]
  incr slew_buffers
  insert_buffer -net $name -load_pins [get_pins [lmap iterm $loads {$iterm getName}]] \
    -buffer_cell BUFx4_ASAP7_75t_L -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name signoff_slewbuf_$slew_buffers -net_name signoff_slew_$slew_buffers
  utl::info FLW 773 [format "signoff eco: %s at %.1f ps of slew, %d loads behind signoff_slewbuf_%d" \
    $name $value [llength $loads] $slew_buffers]
}

# SRAM CLOCK LEAD
# Each SRAM hangs on the tree through a chain of repeaters. Where the lead falls short, the
# second repeater of the chain is taken out, which saves one stage for a longer wire.
set shortened {}
foreach target $targets {
  lassign $target kind name value limit
  if {$kind ne "sram"} {
    continue
  }
  set chain {}
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sram_clkbuf_* [file tail [$driver getName]]]} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  if {[lindex $chain end] in $shortened} {
    continue
  }
  lappend shortened [lindex $chain end]
  if {[llength $chain] < 3} {
    utl::warn FLW 774 "signoff eco: $name leads by $value ps and its chain has [llength $chain] repeaters"
    continue
  }
  set removed [lindex $chain 1]
  set input [[$removed findITerm A] getNet]
  set output [[$removed findITerm Y] getNet]
  foreach iterm [net_loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  utl::info FLW 775 [format "signoff eco: %s leads by %.1f ps, %s of %d repeaters taken out" \
    $name $value [$removed getName] [llength $chain]]
  odb::dbInst_destroy $removed
  odb::dbNet_destroy $output
}

# HOLD
# Every wire is routed again below, which moved hold at other endpoints by up to 12.4 ps in run p1
# final, so the repair keeps a margin for it over the stage's own.
set signoff_hold_margin [expr {$eco_hold_margin + 9.0}]
unset_dont_use [get_lib_cells {*/HB*}]
repair_timing -hold -hold_margin $signoff_hold_margin -skip_pin_swap -skip_gate_cloning
set_dont_use [get_lib_cells {*/HB*}]
utl::info FLW 777 "signoff eco: hold repaired at FF with a margin of $signoff_hold_margin ps"
report_worst_slack -min

# PLACEMENT
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 778 "signoff eco: [llength $changed] cells added or moved"
if {[llength $changed]} {
  set_placement_padding -instances [get_cells [lmap inst $changed {string map {\\/ /} [$inst getName]}]] \
    -left 1 -right 1
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Every routed net is routed again from its global-route guides, because routing only the nets of
# changed cells left spacing markers that did not clear (eco.tcl). The router can stop on a pin
# without an access point (DRT-1231), and flow/eco_rounds.sh then runs the session again.
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend nets $net
  }
}
utl::info FLW 780 "signoff eco: [llength $nets] nets to route again, every routed net"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

if {[catch {detailed_route -output_drc $reports/drc.rpt -droute_end_iter 40 -verbose 1} error]} {
  if {![string match *DRT-1231* $error]} {
    utl::error FLW 781 "signoff eco: detailed route stopped: $error"
  }
  set log [open $::env(ECO_LOG)]
  set found [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not} [read $log]]
  close $log
  if {![llength $found]} {
    utl::error FLW 782 "signoff eco: DRT-1231 without a pin name in $::env(ECO_LOG)"
  }
  set list [open $::env(ECO_PINS) a]
  foreach {match pin} $found {
    puts $list $pin
  }
  close $list
  utl::warn FLW 783 "signoff eco: detailed route stopped on a pin without access point"
  exit 3
}
set markers [count_markers $reports/drc.rpt]
utl::info FLW 784 "signoff eco: detailed route, $markers violations"
if {$markers} {
  utl::error FLW 785 "signoff eco: $markers routing violations left"
}
write_db $::env(STAGE_OUT)
