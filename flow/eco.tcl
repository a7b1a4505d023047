source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/reporting.tcl
source [file dirname [info script]]/clock_slew.tcl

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

# ECO TARGETS
# They are set here and not in settings.tcl, which every stage reads.
set eco_slew_target 55.0       ;# ps at the slow corner; sign-off holds 60 ps at TT, where these
                               ;# wire-bound nets read within 2 ps of the slow corner
set eco_port_skew_target 40.0  ;# ps before the mean register clock arrival; sign-off allows 55.6
set eco_insertion_budget 345.0 ;# ps at the slow corner with one more stage; the limit is 350 ps
set eco_wire_margin 25.0       ;# ps of hold margin at registers moved to a new clock net; in run
                               ;# p1 final such endpoints lost up to 21.4 ps from this session's view
set eco_padding 1              ;# sites kept free either side of a new cell
set eco_reroute_margin 10.0    ;# ps of hold margin for the change of a full detailed route; in run
                               ;# p1 final other endpoints moved by up to 12.4 ps

# EXTRACTED PARASITICS
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_IN)
}
report_slack "routed"

# CELLS BEFORE REPAIR
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# PORT REGISTERS
# Sign-off holds every register on a port path, the scan chain ends included, within 5% of the
# period of the mean clock arrival at the registers, at every corner. They stay on their clock nets
# when a net is split below, and one that arrives more than the target before the mean at the slow
# corner gets a buffer ahead of its clock pin, one for each clock net.
set excluded {clk scan_en}
set port_flops {}
foreach {from_to direction} {-from input -to output} {
  set ports [lmap port [all_${direction}s] {
    expr {[regsub {\[.*} [get_full_name $port] ""] in $excluded ? [continue] : $port}
  }]
  foreach path [find_timing_paths $from_to $ports -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    set pin [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
      lappend port_flops [get_full_name $cell]
    }
  }
}
set port_flops [lsort -unique $port_flops]

# CLOCK SLEW
# The global router keeps only the clock nets that drive no register to the clock layers, so the
# leaf nets run on M2 and M3 like signals, with a via stack at every clock pin. Their slew is judged
# here on extracted parasitics. On a leaf net above the target, the half of the register clock
# pins furthest from the driver moves behind a buffer at their centre, unless the registers of
# the net are already too late for one more stage.
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

set moved_clock_pins {}
set clock_buffers 0
set clock_over 0
foreach net [clock_network_nets] {
  set pins [register_clock_pins $net]
  set worst 0.0
  foreach iterm $pins {
    set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max_rise])}]
  }
  if {$worst <= $eco_slew_target} {
    continue
  }
  incr clock_over
  set latest [latest_below $net]
  if {$latest + $split_delay > $eco_insertion_budget} {
    utl::warn FLW 413 [format "eco: %s at %.1f ps of clock slew, registers at %.1f ps leave no room for a stage" \
      [$net getName] $worst $latest]
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set box [$driver getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads {}
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set pin [get_pins [$iterm getName]]
    lappend loads [list $pin [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y \
      [get_full_name [get_cells -of_objects $pin]]]
  }
  set far {}
  foreach load [lsort -real -decreasing -index 1 $loads] {
    if {[llength $far] < [llength $loads] / 2 && [lindex $load 4] ni $port_flops} {
      lappend far $load
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 3}]] / double([llength $far]) / $dbu}]
  incr clock_buffers
  set far_pins [lmap load $far {lindex $load 0}]
  insert_buffer -net [get_full_name [get_nets -of_objects [lindex $far_pins 0]]] -load_pins $far_pins \
    -buffer_cell BUFx16f_ASAP7_75t_SL -location [list $x $y] \
    -buffer_name eco_clkbuf_$clock_buffers -net_name eco_clk_$clock_buffers
  if {[llength [get_pins -of_objects [get_nets -of_objects [lindex $far_pins 0]]]] != [llength $far_pins] + 1} {
    utl::error FLW 422 "eco: the split of [$net getName] did not take its [llength $far_pins] pins"
  }
  lappend moved_clock_pins {*}$far_pins
  utl::info FLW 414 [format "eco: %s at %.1f ps of clock slew, %d of %d register clock pins behind eco_clkbuf_%d" \
    [$net getName] $worst [llength $far] [llength $pins] $clock_buffers]
}
utl::info FLW 415 "eco: $clock_over leaf clock nets above $eco_slew_target ps, $clock_buffers split"

# PORT REGISTER SKEW
set mean [mean_clock_arrival clk slow]
set early [dict create]
foreach flop $port_flops {
  # The early arrival at the slow corner, from the late one and the flow's derates of 0.95 and 1.05.
  set arrival [expr {[get_property [get_pins $flop/CLK] arrival_max_rise] * 0.95 / 1.05}]
  if {$arrival < $mean - $eco_port_skew_target} {
    dict lappend early [get_full_name [get_nets -of_objects [get_pins $flop/CLK]]] [get_pins $flop/CLK]
    utl::info FLW 416 [format "eco: port register %s at %.1f ps, mean %.1f ps" $flop $arrival $mean]
  }
}
set port_buffers 0
dict for {net pins} $early {
  incr port_buffers
  insert_buffer -net $net -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_SL \
    -buffer_name eco_portclkbuf_$port_buffers -net_name eco_portclk_$port_buffers
  lappend moved_clock_pins {*}$pins
}
utl::info FLW 417 [format "eco: %d port registers, mean clock arrival %.1f ps, %d buffers ahead of early ones" \
  [llength $port_flops] $mean $port_buffers]

# HOLD
# A new clock net has no parasitics until it is extracted, and neither has the wire from the old
# driver to the new buffer, so the registers on it read early by both wire delays; paths that they
# capture get that much more hold margin.
if {[llength $moved_clock_pins]} {
  set sdc [open constraints/flow.sdc]
  if {![regexp {set_clock_uncertainty -hold ([0-9.]+)} [read $sdc] -> uncertainty]} {
    utl::error FLW 423 "eco: no hold uncertainty in constraints/flow.sdc"
  }
  close $sdc
  set_clock_uncertainty -hold [expr {$uncertainty + $eco_wire_margin}] $moved_clock_pins
}
unset_dont_use [get_lib_cells {*/HB*}]
# When the stage changes anything, every net is routed again (below), so hold takes more margin.
repair_timing -hold -hold_margin [expr {$margin + $eco_reroute_margin}] -skip_pin_swap -skip_gate_cloning
set_dont_use [get_lib_cells {*/HB*}]
report_slack "repaired"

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
utl::info FLW 410 [format "eco: %d cells added or resized with a hold margin of %.1f ps" [llength $changed] \
  [expr {$margin + $eco_reroute_margin}]]

if {[llength $changed]} {
  # New cells keep a site free on either side, so that none sits against the pins of a routed cell.
  set_placement_padding -instances [get_cells [lmap inst $changed {$inst getName}]] \
    -left $eco_padding -right $eco_padding
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Every routed net is routed again from its global-route guides. Routing only the nets of the
  # changed cells left 729 markers after two iterations in run p1 final (381 M1 and 336 M2 metal
  # spacing, unchanged from one iteration to the next), where a full detailed route of the same
  # guides ends clean.
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  if {[file exists $::env(ECO_PINS)]} {
    set list [open $::env(ECO_PINS)]
    foreach name [lsort -unique [split [string trim [read $list]] \n]] {
      utl::info FLW 421 "eco: $name had no access point in an earlier session"
    }
    close $list
  }
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 411 "eco: [llength $nets] nets to route again, every routed net"
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt

  # The router can stop on a pin of an untouched net that has no access point in this session
  # (DRT-1231). The pins that it names are kept in ECO_PINS, and flow/eco_rounds.sh runs the session
  # again from the routed database, with the wires of those pins' nets removed as well.
  if {[catch {detailed_route -output_drc $reports/drc.rpt -droute_end_iter 40 -verbose 1} error]} {
    if {![string match *DRT-1231* $error]} {
      utl::error FLW 418 "eco: detailed route stopped: $error"
    }
    set log [open $::env(ECO_LOG)]
    set found [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not} [read $log]]
    close $log
    if {![llength $found]} {
      utl::error FLW 424 "eco: DRT-1231 without a pin name in $::env(ECO_LOG)"
    }
    set list [open $::env(ECO_PINS) a]
    foreach {match pin} $found {
      puts $list $pin
    }
    close $list
    utl::warn FLW 420 "eco: detailed route stopped on a pin without access point, [expr {[llength $found] / 2}] listed in $::env(ECO_PINS)"
    exit 3
  }
  utl::info FLW 412 "eco: detailed route, [count_markers $reports/drc.rpt] violations"
} else {
  global_route -end_incremental
}

write_db $::env(STAGE_OUT)
