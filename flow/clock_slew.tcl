# CLOCK SLEW
# The tree builder sizes buffers for delay and left clock pins at up to 80 ps at the slow corner
# on placement parasitics. Drivers of slow nets are moved up their ladder. Splitting every long
# net with a buffer in series or a clone took the insertion from 336 ps to 386 and 408 ps at the
# slow corner, so a net is split only where its registers have room in the insertion budget.
set clock_ladders {
  {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
    ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
}

proc clock_network_nets {} {
  set block [ord::get_db_block]
  set nets [list [$block findNet clk]]
  set network {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend network $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|ICG)} [$master getName]]} {
        continue
      }
      if {[[$iterm getMTerm] getName] ni {A CLK}} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $network
}

proc worst_clock_slews {} {
  set worst {}
  foreach net [clock_network_nets] {
    set driver ""
    set slew 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        set slew [expr {max($slew, [get_property [get_pins [$iterm getName]] slew_max_rise])}]
      }
    }
    if {$driver ne ""} {
      lappend worst [list $driver $slew]
    }
  }
  return $worst
}

# Latest arrival at the registers below a clock net, through buffers and clock gates.
proc latest_below {net} {
  set latest 0.0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets next]
    foreach iterm [$next getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        set latest [expr {max($latest, [get_property [get_pins [$iterm getName]] arrival_max_rise])}]
      }
    }
  }
  return $latest
}

# A long net whose driver is at its largest size gets a buffer in series for the half of its loads
# furthest from the driver, placed at their centre, but only where the registers below it stay
# within the insertion budget after the extra stage.
proc split_clock_net {driver net budget prefix} {
  if {[latest_below $net] + $::split_delay > $budget} {
    return 0
  }
  set box [$driver getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend loads [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
    }
  }
  if {[llength $loads] < 2} {
    return 0
  }
  set far [lrange [lsort -real -decreasing -index 1 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
  set x [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far])}]
  set y [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 3}]] / [llength $far])}]
  incr ::clock_splits
  set name ${prefix}_$::clock_splits

  # The buffer is made in the database, because insert_buffer stopped on the parasitics of an
  # earlier repair.
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set split_net [odb::dbNet_create $block ${name}_net]
  $split_net setSigType CLOCK
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $split_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $split_net
  return 1
}
set clock_splits 0
set split_delay 25.0           ;# ps at the slow corner, one more stage

proc load_slew {net} {
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [expr {max($slew, [get_property [get_pins [$iterm getName]] slew_max_rise])}]
    }
  }
  return $slew
}

# Each net above the target has its driver moved up the ladder until the net meets the target or
# the driver is at its largest size. The net is read again right after every step, because after
# estimate_parasitics the slews of resized drivers came back at their old sizes.
proc clock_slew_pass {target budget prefix} {
  set resized 0
  set split 0
  set left 0
  foreach entry [worst_clock_slews] {
    lassign $entry driver slew
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    while {$slew > $target} {
      set master [[$driver getMaster] getName]
      set larger ""
      foreach ladder $::clock_ladders {
        set index [lsearch -exact $ladder $master]
        if {$index >= 0} {
          set larger [lindex $ladder [expr {$index + 1}]]
        }
      }
      if {$larger eq ""} {
        if {[split_clock_net $driver $net $budget $prefix]} {
          incr split
        } else {
          incr left
        }
        break
      }
      if {![replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$larger] 0]]} {
        utl::error FLW 312 "[$driver getName] cannot take $larger"
      }
      incr resized
      set slew [load_slew $net]
    }
  }
  utl::info FLW 310 "clock slew: $resized steps up the ladder, $split nets split, $left left above $target ps"
}

proc report_clock_slew {target} {
  set over 0
  set worst 0.0
  foreach entry [worst_clock_slews] {
    set worst [expr {max($worst, [lindex $entry 1])}]
    if {[lindex $entry 1] > $target} {
      incr over
    }
  }
  utl::info FLW 311 [format "clock slew: worst %.1f ps at the slow corner, %d nets above %.0f ps" \
    $worst $over $target]
}
