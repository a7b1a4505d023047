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
  # remove_buffers strips every buffer of the design when its argument matches nothing, and an
  # escaped hierarchical name did not match, so it gets the cell itself and the count is checked.
  set cells_before [llength [$block getInsts]]
  remove_buffers [get_cells $removed]
  if {$cells_before - [llength [$block getInsts]] != 1} {
    utl::error FLW 306 "removing $removed took [expr {$cells_before - [llength [$block getInsts]]}] cells"
  }
  estimate_parasitics -placement
}
utl::info FLW 305 [format "latest register %s at %.1f ps" [get_full_name $latest] $latest_arrival]
report_clock_latency -scenes slow
report_clock_latency -scenes fast

# CLOCK SLEW
source [file dirname [info script]]/clock_slew.tcl
set insertion_budget 340       ;# ps at the slow corner, for a split below the latest registers
foreach pass {1 2} {
  clock_slew_pass $clock_slew_target $insertion_budget clock_split_place$pass
  estimate_parasitics -placement
}
report_clock_slew $clock_slew_target

# SRAM BRANCH
# The SRAM clock pins lie near the north edge, far from the clock port, and each loads about 25 fF.
# Each macro gets a chain of its own from the register tree: a buffer beside the tap, so that the
# tree net carries only one more input, repeaters every 80 um along the run, and a last buffer at
# the macro's pins, so that no long wire ends in the pin load. The tap is the buffer of the ungated
# tree that gives the earliest estimated arrival at the pins.
set wire_delay 0.33            ;# ps/um at the fast corner, repeated M5 wire and buffers
set repeat_length 80.0         ;# um

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc pin_names {iterms} {
  lmap iterm $iterms {
    format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }
}

# Only buffers reached from the port through buffers alone qualify, since a gated branch stops.
set taps {}
set nets [list $clock_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lappend nets $output
    lappend taps [list $inst [get_property [get_pins [$inst getName]/Y] arrival_min_rise] \
      {*}[center [$inst getBBox]]]
  }
}

set hookups {}
foreach inst [lsort -unique [lmap iterm $sram_pins {$iterm getInst}]] {
  set loads [lmap iterm $sram_pins {expr {[$iterm getInst] eq $inst ? $iterm : [continue]}}]
  lassign [center [[lindex $loads 0] getBBox]] pin_x pin_y
  set best ""
  set best_estimate 1e30
  foreach tap $taps {
    lassign $tap tap_inst arrival tap_x tap_y
    set estimate [expr {$arrival + $wire_delay * (abs($tap_x - $pin_x) + abs($tap_y - $pin_y))}]
    if {$estimate < $best_estimate} {
      set best $tap
      set best_estimate $estimate
    }
  }
  set tap_net [[[lindex $best 0] findITerm Y] getNet]
  foreach iterm $loads {
    $iterm connect $tap_net
  }
  regexp {(u_[a-z]+[0-9])/u_macro$} [$inst getName] -> wrapper
  lappend hookups [list $wrapper $loads $best $pin_x $pin_y]
}
estimate_parasitics -placement

# Buffers are inserted from the pins back to the tap, each taking the loads of the one before. The
# run goes east or west first, then north.
foreach hookup $hookups {
  lassign $hookup wrapper loads tap pin_x pin_y
  lassign $tap tap_inst arrival tap_x tap_y
  set dx [expr {$pin_x - $tap_x}]
  set dy [expr {$pin_y - $tap_y}]
  set length [expr {abs($dx) + abs($dy)}]
  set stages [expr {int($length / $repeat_length) + 1}]
  set load_pins [get_pins [pin_names $loads]]
  for {set stage $stages} {$stage >= 0} {incr stage -1} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= abs($dx)} {
      set location [list [expr {$tap_x + ($dx < 0 ? -$along : $along)}] $tap_y]
    } else {
      set location [list $pin_x [expr {$tap_y + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]]
    }
    set buffer [insert_buffer -net [get_full_name [get_nets -of_objects [lindex $load_pins 0]]] \
      -load_pins $load_pins -buffer_cell BUFx16f_ASAP7_75t_SL -location $location \
      -buffer_name sram_clkbuf_${wrapper}_$stage -net_name sram_clk_${wrapper}_$stage]
    set load_pins [get_pins [get_full_name $buffer]/A]
  }
  utl::info FLW 308 [format "%s hangs on %s (%.1f ps at the fast corner) through %d buffers over %.0f um" \
    $wrapper [$tap_inst getName] $arrival [expr {$stages + 1}] $length]
}
detailed_placement
estimate_parasitics -placement

# SCAN ORDER
source [file dirname [info script]]/restitch.tcl
estimate_parasitics -placement

# TIMING REPAIR
# The kit's delay cells are barred with the other weak cells, but each gives more hold delay than a
# buffer of its area.
repair_timing -setup -skip_last_gasp
unset_dont_use [get_lib_cells {*/HB*}]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells {*/HB*}]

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
