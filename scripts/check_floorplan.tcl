source [file dirname [info script]]/../flow/settings.tcl

set placed $::env(STAGE_IN)
set before_placement $::env(FLOORPLAN_DB)
set failures 0

proc result {ok what} {
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# UTILIZATION AT THE FLOORPLAN
# Taken from the database just before placement, which holds the scan flops but no repair cells.
set early_db [odb::dbDatabase_create]
odb::read_db $early_db $before_placement
set early_block [[$early_db getChip] getBlock]
set dbu [[$early_db getTech] getDbUnitsPerMicron]
set used 0.0
foreach inst [$early_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$early_block getCoreArea]
set early_utilization [expr {$used / ([um [$core dx]] * [um [$core dy]])}]
result [expr {abs($early_utilization - $utilization) <= 0.015}] \
  [format "utilization %.1f%% at the floorplan, target %.0f%%" \
    [expr {100 * $early_utilization}] [expr {100 * $utilization}]]
odb::dbDatabase_destroy $early_db

read_db $placed
set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set row_height 0.27

# MACROS
set expected {
  u_fb0 fakeram7_256x256 MY   u_fb1 fakeram7_256x256 R0
  u_ws0 fakeram7_64x256 MY    u_ws1 fakeram7_64x256 R0
  u_xb0 fakeregfile_128x64 R0 u_xb1 fakeregfile_128x64 MY
  u_xb2 fakeregfile_128x64 R0 u_xb3 fakeregfile_128x64 MY
}
set macros {}
foreach {wrapper master orientation} $expected {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master
        && [regexp "(^|\[./\])${wrapper}\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  result [expr {[llength $found] == 1}] "one $master in $wrapper"
  if {[llength $found] != 1} {
    continue
  }
  set inst [lindex $found 0]
  lappend macros $inst
  result [expr {[$inst getOrient] eq $orientation}] "$wrapper is [$inst getOrient], plan $orientation"
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  result [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}] "$wrapper inside the core"
}

# CHANNELS
# A gap narrower than a row holds no cells and counts as closed.
proc gap_ok {gap} {
  global channel_min row_height
  return [expr {$gap < $row_height || $gap >= $channel_min - 1e-6}]
}
# Each macro is measured to its nearest neighbour, or to the core edge, on all four sides.
set lowest_macro $core_y1
set channels_ok 1
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set lowest_macro [expr {min($lowest_macro, $y0)}]
  set gaps [dict create west [expr {$x0 - $core_x0}] east [expr {$core_x1 - $x1}] \
    south [expr {$y0 - $core_y0}] north [expr {$core_y1 - $y1}]]
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
    if {$oy0 < $y1 && $y0 < $oy1} {
      if {$ox0 >= $x1} { dict set gaps east [expr {min([dict get $gaps east], $ox0 - $x1)}] }
      if {$ox1 <= $x0} { dict set gaps west [expr {min([dict get $gaps west], $x0 - $ox1)}] }
    }
    if {$ox0 < $x1 && $x0 < $ox1} {
      if {$oy0 >= $y1} { dict set gaps north [expr {min([dict get $gaps north], $oy0 - $y1)}] }
      if {$oy1 <= $y0} { dict set gaps south [expr {min([dict get $gaps south], $y0 - $oy1)}] }
    }
  }
  dict for {side gap} $gaps {
    if {![gap_ok $gap]} {
      result 0 [format "%s has a %.2f um channel on its %s side" [$inst getName] $gap $side]
      set channels_ok 0
    }
  }
}
result $channels_ok "channels beside every macro 0 or at least $channel_min um"

# PINS
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
    return {}
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [list [[$box getTechLayer] getName] {*}[box_um $box]]
}

set column_ok 1
set partner_ok 1
foreach {west east width} {ib_w ib_e 55 ob_w ob_e 38} {
  for {set bit 0} {$bit < $width} {incr bit} {
    set west_pin [pin_box "$west\[$bit\]"]
    set east_pin [pin_box "$east\[$bit\]"]
    if {$west_pin eq {} || $east_pin eq {}} {
      result 0 "$west\[$bit\] and $east\[$bit\] placed"
      set column_ok 0
      continue
    }
    lassign $west_pin west_layer wx0 wy0 wx1 wy1
    lassign $east_pin east_layer ex0 ey0 ex1 ey1
    if {abs($wx0 - $die_x0) > 1e-6 || abs($ex1 - $die_x1) > 1e-6 || $wy1 > $lowest_macro || $ey1 > $lowest_macro} {
      result 0 "$west\[$bit\] on the west edge and $east\[$bit\] on the east edge, below the macros"
      set column_ok 0
    }
    if {$west_layer ne $east_layer || abs($wy0 - $ey0) > 1e-6 || abs($wy1 - $ey1) > 1e-6} {
      result 0 [format "%s\[%d\] %s %.3f-%.3f against %s\[%d\] %s %.3f-%.3f" \
        $west $bit $west_layer $wy0 $wy1 $east $bit $east_layer $ey0 $ey1]
      set partner_ok 0
    }
  }
}
result $column_ok "column bus pins on their edges in the band below the macros"
result $partner_ok "every east pin at its west partner's offset, layer and width"

set south_ok 1
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [regexp {^(ib|ob)_[we]\[} $name]} {
    continue
  }
  set box [pin_box $name]
  if {$box eq {} || abs([lindex $box 2] - $die_y0) > 1e-6} {
    result 0 "$name on the south edge"
    set south_ok 0
  }
}
result $south_ok "other signal pins on the south edge"

# ROUTING LAYERS
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set layers_ok [expr {[$block getMaxRoutingLayer] <= $top_level}]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ne "M9"} {
          result 0 "supply pin [$bterm getName] on [[$box getTechLayer] getName], not M9"
        }
      } elseif {$level > $top_level} {
        set layers_ok 0
      }
    }
  }
}
result $layers_ok "signal routing and pins on M1 to $max_routing_layer"

# RESERVED M7 BANDS
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $band_layer} {
    lappend bands [box_um $box]
  }
}
set bands [lsort -real -index 0 $bands]
set covered 0.0
set bands_ok [expr {[llength $bands] > 0}]
set previous {}
foreach band $bands {
  lassign $band x0 y0 x1 y1
  set covered [expr {$covered + $x1 - $x0}]
  if {abs($x1 - $x0 - $band_width) > 0.01 || $y0 > $die_y0 + 1e-6 || $y1 < $die_y1 - 1e-6} {
    set bands_ok 0
  }
  if {$previous ne {} && abs($x0 - $previous - $band_pitch) > 0.01} {
    set bands_ok 0
  }
  set previous $x0
}
set share [expr {$covered / ($die_x1 - $die_x0)}]
set strap_ok 1
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $band_layer} continue
      foreach band $bands {
        lassign $band x0 y0 x1 y1
        if {[um [$box xMin]] < $x1 && [um [$box xMax]] > $x0} {
          set strap_ok 0
        }
      }
    }
  }
}
result $strap_ok "no $band_layer supply strap inside a band"
result $bands_ok [format "%d full-height $band_layer bands of %.0f um at a %.0f um pitch" [llength $bands] $band_width $band_pitch]
result [expr {abs($share - 1.0 / 3.0) < 0.01}] [format "bands take %.1f%% of the $band_layer tracks" [expr {100 * $share}]]

# SCAN CHAINS
# Each chain is traced from its scan_in port along SI and QN, through any repair buffers, to scan_out.
proc followers {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend flops $inst
      } elseif {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $flops $ports]
}

set all_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr all_flops
  }
}
set lengths {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ending ""
  while {$net ne "NULL"} {
    lassign [followers $net] flops ports
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      incr length
      set net [[[lindex $flops 0] findITerm QN] getNet]
    } else {
      set ending [expr {[llength $flops] == 0 && $ports eq [list "scan_out\[$chain\]"] ? "scan_out" : "a fork or a break"}]
      break
    }
  }
  result [expr {$ending eq "scan_out"}] "chain $chain: $length flops from scan_in\[$chain\] to $ending"
  lappend lengths $length
  incr chained $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result [expr {$spread <= 1}] "chains balanced within one flop (spread $spread)"
result [expr {$chained == $all_flops}] "$chained of $all_flops scan flops on the chains"

# VERDICT
if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
