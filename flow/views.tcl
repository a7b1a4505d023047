set views $::env(VIEWS_OUT)
set work $views/work
file mkdir $views $work
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set estimate [expr {[info exists ::env(VIEWS_PARASITICS)] && $::env(VIEWS_PARASITICS) eq "estimate"}]

if {$corner eq ""} {
  source [file dirname [info script]]/kit.tcl
  read_db $::env(STAGE_IN)
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # PARASITICS
  # The estimate is for trials on a database that is not routed yet. It is written per STA corner,
  # and both corners carry the same wire RC.
  if {$estimate} {
    set_parasitics
    estimate_parasitics -placement -spef_file $work/estimate.spef
    file rename -force $work/estimate_slow.spef $views/tdec.spef
    file delete $work/estimate_fast.spef
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views/tdec.spef
    file delete tdec.totCap
    if {![file exists $views/tdec.spef]} {
      utl::error FLW 600 "extraction wrote no parasitics, is $::env(STAGE_IN) routed?"
    }
  }

  # NETLISTS
  # tdec.v leaves out the cells that have no timing view (taps and fill) and is for timing and
  # simulation. tdec_physical.v keeps every cell and the supply pins and is for LVS.
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
  set physical [lsort -unique $physical]
  utl::info FLW 601 "tdec.v leaves out [llength $physical] physical-only masters: $physical"
  write_verilog -remove_cells $physical $views/tdec.v
  write_verilog -include_pwr_gnd $views/tdec_physical.v

  # PIN ORDER
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] == [$die xMin]} {
          lappend pins [list west [$box yMin] [$box yMax] $layer [$bterm getName]]
        } elseif {[$box xMax] == [$die xMax]} {
          lappend pins [list east [$box yMin] [$box yMax] $layer [$bterm getName]]
        } elseif {[$box yMin] == [$die yMin]} {
          lappend pins [list south [$box xMin] [$box xMax] $layer [$bterm getName]]
        } elseif {[$box yMax] == [$die yMax]} {
          lappend pins [list north [$box xMin] [$box xMax] $layer [$bterm getName]]
        } else {
          utl::error FLW 602 "pin [$bterm getName] does not touch the die edge"
        }
      }
    }
  }
  set order [open $views/tdec.pins w]
  puts $order "# port side layer offset_um width_um, offset of the pin centre from the south-west corner"
  foreach pin [lsort -index 0 [lsort -index 1 -integer $pins]] {
    lassign $pin side low high layer name
    puts $order [format "%s %s %s %.3f %.3f" $name $side $layer \
      [expr {($low + $high) / 2.0 / $dbu}] [expr {($high - $low) / double($dbu)}]]
  }
  close $order

  # ABSTRACT
  write_abstract_lef -bloat_occupied_layers $work/tdec.abstract.lef

  # RESERVED M7 BANDS
  # The abstract obstructs every occupied layer over the whole die, the bands included. On the band
  # layer it obstructs only the gaps between the bands, so that the top can route through the bands
  # over every copy in the row.
  set die_width [expr {[$die dx] / double($dbu)}]
  set die_height [expr {[$die dy] / double($dbu)}]
  set gaps {}
  set gap_x 0.0
  set band_x [expr {($band_pitch - $band_width) / 2.0}]
  while {$band_x + $band_width <= $die_width} {
    lappend gaps $gap_x $band_x
    set gap_x [expr {$band_x + $band_width}]
    set band_x [expr {$band_x + $band_pitch}]
  }
  lappend gaps $gap_x $die_width

  set abstract [open $work/tdec.abstract.lef]
  set lef [open $views/tdec.lef w]
  set section ""
  set layer ""
  set opened 0
  while {[gets $abstract line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      OBS {
        set section obs
      }
      LAYER {
        set layer [lindex $words 1]
      }
      END {
        set layer ""
      }
      RECT {
        if {$section eq "obs" && $layer eq $band_layer} {
          continue
        }
      }
    }
    puts $lef $line
    if {$section eq "obs" && [lindex $words 0] eq "LAYER" && $layer eq $band_layer} {
      foreach {x0 x1} $gaps {
        puts $lef [format "     RECT  %.3f 0 %.3f %.3f ;" $x0 $x1 $die_height]
      }
      set opened 1
    }
  }
  close $abstract
  close $lef
  if {!$opened} {
    utl::error FLW 603 "the abstract has no $band_layer obstruction to open"
  }
  utl::info FLW 604 "[expr {[llength $gaps] / 2}] $band_layer gaps obstructed, bands left open"

  exit
}

# CORNER SESSION
# Each corner is loaded in a session of its own with only that corner's Liberty, so that no arc of
# the model and no figure of the SDC can come from another corner's view.
source [file dirname [info script]]/settings.tcl
source $platform_dir/liberty_suppressions.tcl
foreach tag $vt_tags {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${tag}VT_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $::env(STAGE_IN)
read_spef $views/tdec.spef
set ::clock_tree_built 1

# HAND-OFF SDC
# A mode's constraints can't be unloaded, so each mode gets a session of its own. The block's
# constraints count the port budgets from the clock arrival at one register clock pin. The written
# SDC keeps the budgets but counts them from the clk port, moved by that pin's arrival in this
# session, late for -max and early for -min as OpenSTA takes them.
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  read_sdc constraints/$mode.sdc
  set expanded $work/tdec_${mode}_$corner.expanded.sdc
  write_sdc -no_timestamp $expanded

  set delay_line {^(set_input_delay|set_output_delay) (-?[0-9.]+) (-clock \[get_clocks \{clk\}\])}
  append delay_line { (-min|-max) (-add_delay) (?:-reference_pin \[get_pins \{(.+)\}\] )?}
  append delay_line {(\[get_ports \{[^{}]+\}\])$}
  set arrivals [dict create]
  set body {}
  set listing [open $expanded]
  while {[gets $listing line] >= 0} {
    if {[regexp {^#} $line]} {
      continue
    }
    if {[regexp {^set_(input|output)_delay } $line]} {
      if {![regexp $delay_line $line -> command budget clock side add pin ports]} {
        utl::error FLW 607 "port delay not understood in $expanded: $line"
      }
      set shift 0.0
      if {$pin ne ""} {
        if {![dict exists $arrivals $pin]} {
          dict set arrivals $pin [list [get_property [get_pins $pin] arrival_max_rise] \
            [get_property [get_pins $pin] arrival_min_rise]]
        }
        lassign [dict get $arrivals $pin] late early
        set shift [expr {$side eq "-max" ? $late : $early}]
        if {$command eq "set_output_delay"} {
          set shift [expr {-$shift}]
        }
      }
      set line [format "%s %.3f %s %s %s %s" $command [expr {$budget + $shift}] $clock $side $add $ports]
    }
    lappend body $line
    if {[regexp {^current_design } $line]} {
      lappend body "set_units -time ps -capacitance fF"
    }
  }
  close $listing

  set sdc [open $views/tdec_${mode}_$corner.sdc w]
  puts $sdc "# Constraints of tdec in $mode mode at the $corner corner, for the netlist and parasitics"
  puts $sdc "# of the same hand-off. Times are in ps and loads in fF."
  dict for {pin times} $arrivals {
    lassign $times late early
    puts $sdc "#"
    puts $sdc "# The block's own constraints count every port budget from the clock arrival at the register"
    puts $sdc "# nearest the mean arrival, $pin,"
    puts $sdc [format "# which is %.3f ps late and %.3f ps early at this corner. Here the budgets count" $late $early]
    puts $sdc "# from the clk port. An input delay is the block's budget plus that arrival and an output"
    puts $sdc "# delay the budget less it, with the late arrival for -max and the early one for -min."
  }
  if {![dict size $arrivals]} {
    puts $sdc "#"
    puts $sdc "# The block's own constraints count the port budgets from the clk port on this database, as"
    puts $sdc "# the numbers below do."
  }
  puts $sdc ""
  puts $sdc [join $body \n]
  close $sdc
  utl::info FLW 608 "tdec_${mode}_$corner.sdc: [dict size $arrivals] reference pins replaced by their arrival"
  exit
}

# TIMING MODEL
read_sdc constraints/views.sdc
write_timing_model -library_name tdec_$corner -cell_name tdec $work/tdec_$corner.lib

# EARLY CLOCK-TO-OUTPUT
# write_timing_model keeps only the late clock-to-output, and a second clock-to-output arc between
# the same pins takes the first one's delays when the model is read. The early figures therefore go
# into a companion library, tdec_<corner>_early.lib, for min analysis (read_liberty -min). Its
# clocked tables are the late ones moved by the early less the late arrival of each output edge.
# The two differ mainly through the kit's pin capacitance ranges.
set period [get_property [get_clocks clk] period]
set_output_delay 0 -clock clk [all_outputs]
set shifts [dict create]
foreach port [get_ports [all_outputs]] {
  foreach edge {rise fall} {
    set late [find_timing_paths -${edge}_to $port -path_delay max]
    if {![llength $late]} {
      continue
    }
    set late_arrival [expr {$period - [get_property [lindex $late 0] slack]}]
    set early [find_timing_paths -${edge}_to $port -path_delay min]
    set early_arrival [get_property [lindex $early 0] slack]
    dict set shifts [get_full_name $port] $edge [expr {$early_arrival - $late_arrival}]
  }
}

proc shifted {line shift} {
  regexp {^(\s*values\(")([^"]*)("\);)} $line -> head numbers tail
  set moved [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $shift}]}]
  return "$head[join $moved ,]$tail"
}

set comment "Port arcs of tdec at the kit's $corner corner. The SRAM macros have a typical view only,\
  so the clock-tree-path figures through their clock pins are estimates."
set model [open $work/tdec_$corner.lib]
set late_lib [open $views/tdec_$corner.lib w]
set early_lib [open $views/tdec_${corner}_early.lib w]
set pin ""
set clocked 0
set table ""
set moved 0
while {[gets $model line] >= 0} {
  if {[regexp {^\s*comment\s*:} $line]} {
    set line "  comment : \"$comment\";"
  }
  puts $late_lib $line
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
  if {[regexp {^\s*timing\(\)} $line]} {
    set clocked 0
  } elseif {[regexp {timing_type : rising_edge;} $line]} {
    set clocked 1
  } elseif {[regexp {^library \(} $line]} {
    set line "library (tdec_${corner}_early) \{"
  } elseif {$clocked && $table in {cell_rise cell_fall} && [regexp {^\s*values\(} $line]} {
    set edge [dict get {cell_rise rise cell_fall fall} $table]
    if {![dict exists $shifts $pin $edge]} {
      utl::error FLW 606 "no early arrival for the $edge edge of $pin"
    }
    set line [shifted $line [dict get $shifts $pin $edge]]
    incr moved
  }
  puts $early_lib $line
}
close $model
close $late_lib
close $early_lib
utl::info FLW 605 "tdec_${corner}_early.lib: $moved clock-to-output tables moved to the early arrival"
