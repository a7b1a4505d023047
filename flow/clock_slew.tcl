# CLOCK SLEW
# The tree builder sizes leaf buffers for delay and leaves their slew at up to 80 ps at the slow
# corner, against sign-off's 60 ps at the typical one. Every driver in the clock network whose
# worst load pin is slower than the target is moved one size up its ladder, and the network is
# measured again. The estimate in use is the caller's.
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

# A net whose driver is at its largest size is long, not heavy: the half of its loads furthest
# from the driver gets a buffer of its own at their centre.
proc split_clock_net {driver prefix} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$driver getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set net ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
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
    return
  }
  set far [lrange [lsort -real -decreasing -index 1 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
  set x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far] / double($dbu)}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 3}]] / [llength $far] / double($dbu)}]
  incr ::clock_splits
  set name ${prefix}_$::clock_splits

  # The buffer is made in the database, because insert_buffer stops on the parasitics that the
  # timing rebuild below leaves behind.
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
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
}
set clock_splits 0

proc load_slew {net} {
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [expr {max($slew, [get_property [get_pins [$iterm getName]] slew_max_rise])}]
    }
  }
  return $slew
}

# Each net above the target has its driver moved up the ladder until the net meets the target,
# reading the net again after every step, and is split if the largest size is not enough. After
# estimate_parasitics, the slews of resized drivers came back at their old sizes, so a net is
# judged only on a fresh read right after its own change.
proc clock_slew_pass {target prefix} {
  set resized 0
  set split 0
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
        split_clock_net $driver $prefix
        incr split
        break
      }
      if {![replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$larger] 0]]} {
        utl::error FLW 312 "[$driver getName] cannot take $larger"
      }
      incr resized
      set slew [load_slew $net]
    }
  }
  utl::info FLW 310 "clock slew: $resized steps up the ladder, $split nets split"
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
