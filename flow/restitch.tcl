set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set arrival_bucket 10.0        ;# ps at the fast corner

proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# CHAIN ENDS
# Each chain starts at its scan_in buffer and ends at the first buffer ahead of its scan_out port.
set starts {}
set ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set buffer [$block findInst scan_in_buffer_$chain]
  if {$buffer eq "NULL"} {
    utl::error FLW 501 "chain $chain has no scan_in buffer"
  }
  lappend starts [[$buffer findITerm Y] getNet]

  set load [$block findBTerm "scan_out\[$chain\]"]
  set net [$load getNet]
  while {[set driver [net_driver $net]] ne "" && [is_buffer [$driver getInst]]} {
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  if {$driver eq "" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 502 "scan_out\[$chain\] is not driven through buffers by a scan flop"
  }
  lappend ends $load
}

# FLOPS BY CLOCK LEAF
# Flops that share a leaf net arrive within a few ps of each other, so they stay together.
set leaves [dict create]
set old_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} {
    dict set old_nets [[$si getNet] getName] 1
  }
  $si disconnect
  set clock_net [[$inst findITerm CLK] getNet]
  dict lappend leaves [$clock_net getName] $inst
}

set groups {}
foreach {name insts} $leaves {
  set arrival 0.0
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set arrival [expr {$arrival + [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]}]
    lassign [inst_center $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set count [llength $insts]
  lappend groups [list [expr {$arrival / $count}] [expr {$x / $count}] [expr {$y / $count}] $insts]
}
set latest [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 0}]]

# ORDER
# Leaves are taken from the latest clock arrival to the earliest, one bucket at a time, and the
# nearest leaf of the bucket comes next. A shift then never launches more than one bucket earlier
# than it captures, which leaves most hold paths without repair.
set buckets [dict create]
foreach group $groups {
  dict lappend buckets [expr {int(($latest - [lindex $group 0]) / $arrival_bucket)}] $group
}
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set y [$core yMin]
set order {}
foreach bucket [lsort -integer [dict keys $buckets]] {
  set pending [dict get $buckets $bucket]
  while {[llength $pending]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach group $pending {
      set distance [expr {abs([lindex $group 1] - $x) + abs([lindex $group 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set insts [lindex $pending $best 3]
    set pending [lreplace $pending $best $best]

    while {[llength $insts]} {
      set best 0
      set best_distance 1e30
      set index 0
      foreach inst $insts {
        lassign [inst_center $inst] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $insts $best]
      set insts [lreplace $insts $best $best]
      lappend order $inst
      lassign [inst_center $inst] x y
    }
  }
}

# CHAINS
set flop_count [llength $order]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set previous [lindex $starts $chain]
  foreach inst [lrange $order $first $last] {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $previous
    }
  }
  set end [lindex $ends $chain]
  $end disconnect
  $end connect $previous
  utl::info FLW 503 "chain $chain: [expr {$last - $first + 1}] flops in clock order"
}

# UNUSED SCAN BUFFERS
# Buffers that served only the old shift paths now drive nothing.
set removed 0
foreach name [dict keys $old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set driver [net_driver $net]
    if {[llength $loads] || $driver eq "" || ![is_buffer [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
utl::info FLW 504 "$removed unused scan buffers removed"
