source [file dirname [info script]]/kit.tcl

read_db $::env(STAGE_IN)
read_sdc constraints/flow.sdc
set_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# The kit estimates clock wires at 51 ohm/um, well above the M5 and M6 that the tree is routed on.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [$block findNet clk]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, balanced against nothing. They
# are taken off the clock net here and hung on an early branch once the register tree stands.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}
utl::info FLW 301 "[llength $sram_pins] SRAM clock pins taken off the tree"

# REGISTER TREE
# SLVT tree buffers and clusters of 30 keep the deepest gated branch within the insertion budget.
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12_ASAP7_75t_SL \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 10 -macro_clustering_max_diameter 40 -repair_clock_nets

# SRAM BRANCH
# Every SRAM clock pin loads 25 fF, so each macro gets a buffer of its own at its pins, all driven
# by one trunk buffer under the macro row and a branch buffer at the clock port.
foreach iterm $sram_pins {
  $iterm connect $clock_net
}

proc pin_names {iterms} {
  lmap iterm $iterms {
    format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }
}

set macro_inputs {}
foreach inst [lsort -unique [lmap iterm $sram_pins {$iterm getInst}]] {
  set loads {}
  set x 0.0
  set y 0.0
  foreach iterm $sram_pins {
    if {[$iterm getInst] eq $inst} {
      lappend loads $iterm
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  set location [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads] - 3.0}]]
  regexp {(u_[a-z]+[0-9])/u_macro$} [$inst getName] -> wrapper
  set buffer [insert_buffer -net clk -load_pins [get_pins [pin_names $loads]] \
    -buffer_cell BUFx16f_ASAP7_75t_SL -location $location \
    -buffer_name sram_clkbuf_$wrapper -net_name sram_clk_$wrapper]
  lappend macro_inputs [get_full_name $buffer]/A
}

set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {[$port_box xMin] / double($dbu)}]
set trunk [insert_buffer -net clk -load_pins [get_pins $macro_inputs] \
  -buffer_cell BUFx24_ASAP7_75t_SL -location [list [expr {$port_x + 10.0}] 100.0] \
  -buffer_name sram_clkbuf_trunk -net_name sram_clk_trunk]
insert_buffer -net clk -load_pins [get_pins [get_full_name $trunk]/A] \
  -buffer_cell BUFx16f_ASAP7_75t_SL -location [list $port_x 3.0] \
  -buffer_name sram_clkbuf_branch -net_name sram_clk_branch

detailed_placement

# PROPAGATED CLOCK
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/flow.sdc
estimate_parasitics -placement
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

# DELAY BUFFER TRIM
# The tree builder pads the ungated registers with delay buffers to match the gated branches, and
# overshoots the deepest of them. While the latest register lies beyond the target, the last delay
# buffer on its path is removed. The slow corner gives every late arrival.
set insertion_target 330       ;# ps at the slow corner, placement parasitics
set register_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_clocks $pin
  }
}

proc clock_driver {iterm} {
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return [$driver getInst]
    }
  }
  return ""
}

for {set round 0} {$round < 40} {incr round} {
  set latest ""
  set latest_arrival -1e30
  foreach pin $register_clocks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest_arrival} {
      set latest $pin
      set latest_arrival $arrival
    }
  }
  if {$latest_arrival <= $insertion_target} {
    break
  }
  set iterm [sta::sta_to_db_pin $latest]
  set removed ""
  while {[set driver [clock_driver $iterm]] ne ""} {
    if {[string match *delaybuf_* [$driver getName]]} {
      set removed [$driver getName]
      break
    }
    set iterm ""
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set iterm $input
      }
    }
    if {$iterm eq ""} {
      break
    }
  }
  if {$removed eq "" || [llength [get_cells -quiet $removed]] != 1} {
    break
  }
  utl::info FLW 304 [format "latest register %s at %.1f ps, removing %s" \
    [get_full_name $latest] $latest_arrival $removed]
  remove_buffers $removed
  estimate_parasitics -placement
}
utl::info FLW 305 [format "latest register %s at %.1f ps" [get_full_name $latest] $latest_arrival]
report_clock_latency -scenes slow
report_clock_latency -scenes fast

# TIMING REPAIR
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# CLOCK REPORT
# Late arrivals are the slow corner's and early ones the fast corner's.
set sram_clocks [get_pins [pin_names $sram_pins]]
set early [lmap pin $register_clocks {get_property $pin arrival_min_rise}]
set late [lmap pin $register_clocks {get_property $pin arrival_max_rise}]
utl::info FLW 302 [format "registers %d, insertion %.1f (fast) to %.1f ps (slow), fast mean %.1f ps" \
  [llength $early] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
  [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
foreach pin $sram_clocks {
  utl::info FLW 303 [format "%s %.1f (fast) to %.1f ps (slow)" [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_cts
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(STAGE_OUT)
