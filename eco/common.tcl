proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc nearest_inst {inst candidates} {
  lassign [inst_center $inst] x y
  set best ""
  set best_distance Inf
  foreach candidate $candidates {
    lassign [inst_center $candidate] candidate_x candidate_y
    set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

proc compare_x {a b} {
  expr {[lindex [inst_center $a] 0] < [lindex [inst_center $b] 0] ? -1 : 1}
}

# CONNECTIVITY AND PLACES
# Taken before the change, so that the nets whose pins changed or moved can be found after it.
proc snapshot {} {
  set nets [dict create]
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
        format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
      }]]
    }
  }
  set insts [dict create]
  foreach inst [$::block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  dict create nets $nets insts $insts
}

proc changed_nets {before} {
  set changed {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {
      format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    if {![dict exists $before nets $name] || [dict get $before nets $name] ne $pins} {
      lappend changed $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {[dict get $before insts [$inst getName]] ne $place} {
        lappend changed $net
        break
      }
    }
  }
  return $changed
}

# LEGALIZATION OF NEW CELLS
# Released cells are locked around the detailed placement, so only the new cells move. Each new cell
# keeps a site free on either side, away from the pins of routed cells.
proc legalize_new_cells {cells} {
  set moving [dict create]
  foreach inst $cells {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength $cells]} {
    set_placement_padding -instances [lmap name [dict keys $moving] {get_cells $name}] -left 1 -right 1
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# CLOCK
proc clock_is_ungated {net} {
  while {true} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# SCAN CHAINS
# The flops of each chain, from its scan_in buffer on, following QN through buffers to the next SI.
proc next_scan_flop {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc trace_chains {count} {
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set flops {}
    set net [[[$::block findInst scan_in_buffer_$chain] findITerm Y] getNet]
    while {[set flop [next_scan_flop $net]] ne ""} {
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    lappend chains $flops
  }
  return $chains
}

# HELD CELLS
# During repair every net without a pin on a new cell is dont_touch, so that repair works only on the
# patch. Released cells are held as well for the setup repair, which could resize them. The hold
# repair only inserts delay cells ahead of the failing pins, and a dont_touch cell would hide a
# released flop's SI pin from it.
proc hold_released_cells {released value} {
  foreach inst [$::block getInsts] {
    if {[dict exists $released [$inst getName]]} {
      $inst setDoNotTouch $value
    }
  }
}

proc hold_released {released} {
  hold_released_cells $released 1
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set free 0
    foreach iterm [$net getITerms] {
      if {![dict exists $released [[$iterm getInst] getName]]} {
        set free 1
        break
      }
    }
    if {!$free} {
      $net setDoNotTouch 1
    }
  }
}

# Endpoints of released logic are taken out of the repair. Their slack can move only by the load of
# new gates on released nets, which the sign-off run measures. An endpoint belongs to the patch when
# its cell is new or a new cell drives it.
proc limit_to_patch {released} {
  # Timing names carry no escapes before brackets, the database's do.
  set held [dict create]
  foreach name [dict keys $released] {
    dict set held [string map {\\ ""} $name] 1
  }
  set others {}
  set patch 0
  set endpoints [concat \
    [lmap pin [all_registers -data_pins] {list $pin [get_cells -of_objects $pin] [get_nets -quiet -of_objects $pin]}] \
    [lmap port [all_outputs] {list $port {} [get_nets -quiet [get_full_name $port]]}]]
  foreach endpoint $endpoints {
    lassign $endpoint pin cells net
    if {$net ne ""} {
      lappend cells {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction==output"]]
    }
    set new 0
    foreach cell $cells {
      if {![dict exists $held [get_full_name $cell]]} {
        set new 1
      }
    }
    if {$new} {
      incr patch
    } else {
      lappend others $pin
    }
  }
  set_false_path -to $others
  utl::info FLW 737 "eco: $patch endpoints of the patch repaired, [llength $others] of released logic left out"
}

proc release_held {} {
  foreach inst [$::block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$::block getNets] {
    $net setDoNotTouch 0
  }
}

# A wire of another net on M1 to M3 over a new cell blocks access to its pins, and the router does not
# move the wires of nets that it is not routing (1,772 markers after the first iteration, mostly on M2,
# when only the changed nets were routed). Such nets are routed again as well.
proc nets_over_cells {cells} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin [expr {round(0.1 * $dbu)}]
  set bin [expr {2 * $dbu}]
  set bins [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lassign $area x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend bins $bx,$by $area
      }
    }
  }
  set layers {M1 M2 M3}
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    $decoder begin $wire
    set layer ""
    set previous {}
    set hit 0
    while {!$hit} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
        set previous {}
        continue
      }
      if {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set layer [[$decoder getLayer] getName]
        continue
      }
      if {$layer ni $layers} {
        continue
      }
      if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        if {[llength $previous]} {
          lassign $previous px py
          set shape [list [expr {min($x, $px)}] [expr {min($y, $py)}] [expr {max($x, $px)}] [expr {max($y, $py)}]]
        } else {
          set shape [list $x $y $x $y]
        }
        set previous [list $x $y]
      } else {
        continue
      }
      lassign $shape sx0 sy0 sx1 sy1
      for {set bx [expr {$sx0 / $bin}]} {$bx <= $sx1 / $bin && !$hit} {incr bx} {
        for {set by [expr {$sy0 / $bin}]} {$by <= $sy1 / $bin && !$hit} {incr by} {
          if {![dict exists $bins $bx,$by]} {
            continue
          }
          foreach area [dict get $bins $bx,$by] {
            lassign $area x0 y0 x1 y1
            if {$sx0 <= $x1 && $sx1 >= $x0 && $sy0 <= $y1 && $sy1 >= $y0} {
              set hit 1
              break
            }
          }
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# ROUTING OF CHANGED NETS
# Called between global_route -start_incremental and -end_incremental. The wires of every net whose
# pins changed or moved are removed, and so are those of nets that the router found without an access
# point in an earlier session (DRT-1231, listed in ECO_PINS by flow/eco_rounds.sh).
proc remove_changed_wires {before} {
  set nets [changed_nets $before]
  set cells {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![string match FILLER* [lindex $place 0]]
        && (![dict exists $before insts $name] || [dict get $before insts $name] ne $place)} {
      lappend cells $inst
    }
  }
  set crossing [nets_over_cells $cells]
  utl::info FLW 739 "eco: [llength $crossing] nets cross [llength $cells] new or changed cells on M1 to M3"
  lappend nets {*}$crossing
  if {[file exists $::env(ECO_PINS)]} {
    set list [open $::env(ECO_PINS)]
    foreach name [lsort -unique [split [string trim [read $list]] \n]] {
      set iterm [$::block findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
        utl::info FLW 730 "eco: $name had no access point in an earlier session, its net is routed again"
      }
    }
    close $list
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 731 "eco: [llength $nets] nets to route again"
  return $nets
}

# The router keeps the wires of the nets that it does not route, so a marker between a routed net and
# a wire that stayed put cannot be mended in the same run. Each further round removes the wires of
# every net named in a marker and routes again. Returns the nets added by these rounds.
proc detailed_route_changed {prefix iterations} {
  set rounds 3
  set added {}
  for {set round 1} {true} {incr round} {
    set report ${prefix}_drc_$round.rpt
    if {[catch {detailed_route -output_drc $report -droute_end_iter $iterations -drc_report_iter_step 1 -verbose 1} error]} {
      if {![string match *DRT-1231* $error]} {
        utl::error FLW 732 "eco: detailed route stopped: $error"
      }
      set log [open $::env(ECO_LOG)]
      set found [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not} [read $log]]
      close $log
      if {![llength $found]} {
        utl::error FLW 733 "eco: DRT-1231 without a pin name in $::env(ECO_LOG)"
      }
      set list [open $::env(ECO_PINS) a]
      foreach {match pin} $found {
        puts $list $pin
      }
      close $list
      utl::warn FLW 734 "eco: detailed route stopped on a pin without access point, listed in $::env(ECO_PINS)"
      exit 3
    }
    set markers [count_markers $report]
    utl::info FLW 735 "eco: detailed route round $round, $markers violations"
    if {$markers == 0 || $round == $rounds} {
      return $added
    }
    set nets [marker_nets $report]
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    lappend added {*}$nets
    utl::info FLW 738 "eco: [llength $nets] nets named in the markers of round $round are routed again"
  }
}

proc marker_nets {report} {
  set nets {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$::block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
        }
      }
    }
  }
  close $file
  lsort -unique $nets
}

# CHANGES AGAINST THE START
proc report_changes {before rerouted file} {
  set counts [dict create added 0 removed 0 resized 0 moved 0]
  set now [dict create]
  foreach inst [$::block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    dict set now $name 1
    if {![dict exists $before insts $name]} {
      dict incr counts added
      continue
    }
    lassign [dict get $before insts $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
      dict incr counts resized
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      dict incr counts moved
    }
  }
  foreach name [dict keys [dict get $before insts]] {
    if {![dict exists $now $name]} {
      dict incr counts removed
    }
  }
  set out [open $file w]
  dict for {key value} $counts {
    puts $out "cells_$key $value"
  }
  puts $out "nets_rerouted [llength $rerouted]"
  close $out
  utl::info FLW 736 "eco: cells [join [lmap {key value} $counts {format "%s %d" $key $value}] ", "],\
 [llength $rerouted] nets routed again"
}
