source [file dirname [info script]]/../flow/settings.tcl

set limit 10.0                 ;# ps, every port figure at every corner
set output_load 5              ;# fF, as in func.sdc
set views $::env(VIEWS)
set models [expr {[info exists ::env(MODELS)] ? $::env(MODELS) : $views}]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "$views/check"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {SS TT FF}}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $reports

# CORNER SESSIONS
# The block and its model are timed in sessions of their own, each with only one corner's Liberty
# loaded. This session starts them and compares their reports.
if {![info exists ::env(MODEL_CORNER)]} {
  set failed 0
  foreach path [list $views/tdec.v $views/tdec.spef $views/tdec.lef] {
    if {![file exists $path]} {
      puts "check_models: FAIL, $path is missing"
      exit 1
    }
  }

  # WRAPPER
  # The model is placed in a wrapper with the block's own ports, so that both sessions time the
  # same port names under the same constraints.
  set netlist [open $views/tdec.v]
  set header {}
  while {[gets $netlist line] >= 0 && ![regexp {^\s*(wire|endmodule)\M} $line]} {
    lappend header $line
  }
  close $netlist
  set ports {}
  set declarations {}
  foreach line $header {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend ports $name
      lappend declarations [string trim $line]
    } elseif {[regexp {^\s*(input|output|inout)\M} $line]} {
      puts "check_models: FAIL, unexpected port declaration in tdec.v: [string trim $line]"
      exit 1
    }
  }
  if {![llength $ports]} {
    puts "check_models: FAIL, no ports found in $views/tdec.v"
    exit 1
  }
  set wrapper [open $reports/tdec_model.v w]
  puts $wrapper "module tdec_model ([join $ports {, }]);"
  foreach declaration $declarations {
    puts $wrapper "  $declaration"
  }
  puts $wrapper "  tdec u_model ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper

  foreach corner $corners {
    foreach side {block model} {
      set ::env(MODEL_CORNER) $corner
      set ::env(MODEL_SIDE) $side
      set log $reports/${corner}_$side.log
      file delete $reports/${corner}_$side.txt
      if {[catch {exec timeout 1800 openroad -no_init -threads $threads -exit [info script] > $log 2>@1}]} {
        puts "check_models: the $side session at $corner stopped, see $log"
        exec tail -5 $log >@ stdout
        incr failed
      }
    }
  }
  unset ::env(MODEL_CORNER) ::env(MODEL_SIDE)

  # REPORTS
  proc read_figures {path} {
    if {![file exists $path] || [file size $path] == 0} {
      puts "check_models: FAIL, no report $path"
      exit 1
    }
    set figures [dict create]
    set report [open $path]
    set number 0
    while {[gets $report line] >= 0} {
      incr number
      if {![regexp {^(\S+) (setup|hold|late|early) (-?\d+\.\d+|none)$} $line -> port figure value]} {
        puts "check_models: FAIL, line $number of $path not understood: $line"
        exit 1
      }
      dict set figures $port $figure $value
    }
    close $report
    return $figures
  }

  set comparison [open $reports/comparison.txt w]
  puts $comparison "corner port figure block_ps model_ps"
  puts ""
  puts "Port figures of the block against its Liberty model, in ps (setup and hold of inputs, late and"
  puts "early clock-to-output of outputs, all relative to clk at the port)"
  puts [format "%-6s %-6s %6s %6s %10s %10s %10s  %s" corner figure ports timed "block" "model" "worst" "port"]
  foreach corner $corners {
    set block [read_figures $reports/${corner}_block.txt]
    set model [read_figures $reports/${corner}_model.txt]
    set numbers 0
    foreach figure {setup hold late early} {
      set count 0
      set timed 0
      set worst -1.0
      set worst_port ""
      set worst_values {none none}
      dict for {port figures} $block {
        if {![dict exists $figures $figure]} {
          continue
        }
        incr count
        set expected [dict get $figures $figure]
        if {![dict exists $model $port $figure]} {
          puts "check_models: FAIL, $port has no $figure figure in the $corner model"
          incr failed
          continue
        }
        set found [dict get $model $port $figure]
        puts $comparison "$corner $port $figure $expected $found"
        if {$expected eq "none" && $found eq "none"} {
          continue
        }
        if {$expected eq "none" || $found eq "none"} {
          puts "check_models: FAIL, $port $figure at $corner is $expected in the block and $found\
            in the model"
          incr failed
          continue
        }
        incr timed
        incr numbers
        set difference [expr {abs($found - $expected)}]
        if {$difference > $worst} {
          set worst $difference
          set worst_port $port
          set worst_values [list $expected $found]
        }
        if {$difference > $limit} {
          puts [format "check_models: FAIL, %s %s at %s: block %.2f, model %.2f ps" \
            $port $figure $corner $expected $found]
          incr failed
        }
      }
      dict for {port figures} $model {
        if {[dict exists $figures $figure] && ![dict exists $block $port $figure]} {
          puts "check_models: FAIL, $port $figure is in the $corner model but not in the block"
          incr failed
        }
      }
      if {$timed} {
        puts [format "%-6s %-6s %6d %6d %10.2f %10.2f %10.2f  %s" $corner $figure $count $timed \
          {*}$worst_values $worst $worst_port]
      } else {
        puts [format "%-6s %-6s %6d %6d %10s %10s %10s" $corner $figure $count 0 - - -]
      }
    }
    if {$numbers == 0} {
      puts "check_models: FAIL, no port is timed at $corner"
      incr failed
    }
  }
  close $comparison
  puts ""
  if {$failed} {
    puts "check_models: FAIL, $failed misses (limit $limit ps)"
    exit 1
  }
  puts "check_models: PASS, every port within $limit ps at [join $corners {, }]"
  exit 0
}

# ONE SIDE AT ONE CORNER
set corner $::env(MODEL_CORNER)
set side $::env(MODEL_SIDE)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
if {$side eq "block"} {
  source $platform_dir/liberty_suppressions.tcl
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${tag}VT_${corner}_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
  read_verilog $views/tdec.v
  link_design tdec
  read_spef $views/tdec.spef
} else {
  read_lef $views/tdec.lef
  read_liberty -max $models/tdec_$corner.lib
  read_liberty -min $models/tdec_${corner}_early.lib
  read_verilog $reports/tdec_model.v
  link_design tdec_model
}
set ::clock_tree_built 1
read_sdc constraints/views.sdc
set_load $output_load [all_outputs]

proc worst_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $ends]} {
    return none
  }
  return [get_property [lindex $ends 0] slack]
}

proc figure {value} {
  if {$value eq "none"} {
    return none
  }
  return [format %.2f $value]
}

# FIGURES
# Every port is timed against clk at 0 ps. Outputs first, with the inputs unconstrained, so that no
# path from an input is taken for a clock-to-output. Input setup is the period less the slack, and
# input hold the negative hold slack.
set period [get_property [get_clocks clk] period]
set results [open $reports/${corner}_$side.txt w]

set_output_delay 0 -clock clk [all_outputs]
foreach port [get_ports [all_outputs]] {
  set name [get_full_name $port]
  set late [worst_slack -to $port -path_delay max]
  set early [worst_slack -to $port -path_delay min]
  puts $results "$name late [figure [expr {$late eq "none" ? "none" : $period - $late}]]"
  puts $results "$name early [figure $early]"
}
unset_output_delay -clock clk [all_outputs]

set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock clk $inputs
foreach port [get_ports $inputs] {
  set name [get_full_name $port]
  set setup [worst_slack -from $port -path_delay max]
  set hold [worst_slack -from $port -path_delay min]
  puts $results "$name setup [figure [expr {$setup eq "none" ? "none" : $period - $setup}]]"
  puts $results "$name hold [figure [expr {$hold eq "none" ? "none" : -$hold}]]"
}
close $results
