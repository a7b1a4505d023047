source flow/kit.tcl

read_verilog $::env(NETLIST)
link_design tdec
set block [ord::get_db_block]

set registers [open $::env(REGISTERS_IN)]
set released [dict create]
foreach name [split [string trim [read $registers]] \n] {
  dict set released $name 1
}
close $registers

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock]}
}

proc is_gate {inst} {
  set master [$inst getMaster]
  expr {![$master isSequential] && ![$master isBlock]}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The data input of a flop, or the enable of a clock gate.
proc cone_inputs {inst} {
  lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D ENA} ? $iterm : [continue]}
  }
}

# NEW REGISTERS
set new {}
foreach inst [$block getInsts] {
  if {[is_register $inst] && ![dict exists $released [$inst getName]]} {
    lappend new $inst
  }
}

# REGISTERS AND CLOCK GATES THAT READ THEM
# A released register whose input logic reads a new register has a new next-state function. Released
# registers that read only released logic keep their function and their gates.
set changed [dict create]
foreach inst $new {
  dict set changed [$inst getName] new
}
set seen [dict create]
set queue [lmap inst $new {[$inst findITerm QN] getNet}]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      utl::error FLW 703 "cones: [$inst getName] reads a new register, and a macro input cannot be patched"
    }
    if {[is_register $inst]} {
      if {![dict exists $changed [$inst getName]]} {
        dict set changed [$inst getName] changed
      }
    } elseif {[is_gate $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}

# FAN-IN CONES
set gates [dict create]
set sources [dict create]
set queue {}
dict for {name kind} $changed {
  foreach iterm [cone_inputs [$block findInst $name]] {
    lappend queue [$iterm getNet]
  }
}
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver [net_driver $net]
  if {$driver ne "" && [is_gate [$driver getInst]]} {
    set inst [$driver getInst]
    dict set gates [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  } elseif {$driver ne ""} {
    dict set sources [$net getName] [list pin [[$driver getInst] getName] [[$driver getMTerm] getName]]
  } elseif {[llength [$net getBTerms]] == 1} {
    dict set sources [$net getName] [list port [[lindex [$net getBTerms] 0] getName]]
  } else {
    utl::error FLW 701 "cones: net [$net getName] has no driver"
  }
}

# DESCRIPTION
# One Tcl command a line, read by the ECO session.
proc connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  return $pins
}

proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [net_driver $net]
  if {$driver ne ""} {
    return [list gate [[$driver getInst] getName]]
  }
  return [list port [[lindex [$net getBTerms] 0] getName]]
}

set out [open $::env(CONES_OUT) w]
dict for {name kind} $changed {
  set inst [$block findInst $name]
  puts $out [list cone_register $name $kind [[$inst getMaster] getName] [connections $inst] [clock_source $inst]]
}
dict for {name inst} $gates {
  puts $out [list cone_gate $name [[$inst getMaster] getName] [connections $inst]]
}
dict for {net source} $sources {
  puts $out [list cone_source $net {*}$source]
}
close $out

set counts [dict create new 0 changed 0]
dict for {name kind} $changed {
  dict incr counts $kind
}
utl::info FLW 702 [format "cones: %d new registers, %d released registers with new input logic, %d gates, %d sources" \
  [dict get $counts new] [dict get $counts changed] [dict size $gates] [dict size $sources]]
