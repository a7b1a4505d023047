source [file dirname [info script]]/../../flow/settings.tcl

read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# NETLIST
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)

# CHAIN TRACE
# A chain is followed from its scan_in port along SI and QN. Buffers and inverters on the way are
# crossed, and each inverter flips the expected polarity on top of the flops' own inversion.
proc next_stage {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending end] net inversions
    set pending [lrange $pending 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        lappend found [list flop $inst $inversions]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {$inversions + [string match INV* $master]}]]
        }
      }
    }
  }
  return $found
}

set chains [open $::env(CHAINS) w]
set order [open $::env(CHAIN_ORDER) w]
set failed 0
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "ERROR chain $chain: scan_in\[$chain\] missing or open"
    incr failed
    continue
  }
  set net [$port getNet]
  set length 0
  set inverters 0
  set visited [dict create]
  while {1} {
    set found [next_stage $net]
    if {[llength $found] != 1} {
      set names [lmap stage $found {
        lassign $stage kind target
        expr {$kind eq "flop" ? [$target getName] : $target}
      }]
      puts "ERROR chain $chain: [llength $found] successors after $length flops ([join $names {, }])"
      incr failed
      break
    }
    lassign [lindex $found 0] kind target inversions
    incr inverters $inversions
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        puts "ERROR chain $chain: ends on $target after $length flops"
        incr failed
      } else {
        puts $chains "$chain $length $inverters"
        incr chained $length
      }
      break
    }
    if {[dict exists $visited $target]} {
      puts "ERROR chain $chain: loop at [$target getName]"
      incr failed
      break
    }
    dict set visited $target 1
    puts $order "$chain $length [$target getName]"
    incr length
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      puts "ERROR chain $chain: [$target getName] QN is open"
      incr failed
      break
    }
  }
}
close $chains
close $order

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
puts "chained $chained of $flops scan flops"
if {$failed} {
  exit 1
}
