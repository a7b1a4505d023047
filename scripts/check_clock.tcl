source [file dirname [info script]]/../flow/settings.tcl

set insertion_limit 350        ;# ps, every sink at every corner
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/scan/clock"}]
file mkdir $reports

# CORNER SESSIONS
# Each corner is timed in a session of its own with only its Liberty loaded, because a generated
# or propagated latency mixes corners when both are loaded. This session starts them and judges.
if {![info exists ::env(CLOCK_CORNER)]} {
  set failed 0
  foreach corner {slow typical fast} {
    set ::env(CLOCK_CORNER) $corner
    set log $reports/$corner.log
    file delete $reports/$corner.txt
    if {[catch {exec openroad -no_init -threads 4 -exit [info script] > $log 2>@1}]} {
      puts "check_clock: the $corner session stopped, see $log"
      exec tail -5 $log >@ stdout
      incr failed
    }
  }
  unset ::env(CLOCK_CORNER)

  set summary [dict create]
  set srams [dict create]
  foreach corner {slow typical fast} {
    if {![file exists $reports/$corner.txt] || [file size $reports/$corner.txt] == 0} {
      puts "check_clock: FAIL, no results for the $corner corner"
      exit 1
    }
    set results [open $reports/$corner.txt]
    while {[gets $results line] >= 0} {
      switch [lindex $line 0] {
        summary { dict set summary $corner [lrange $line 1 end] }
        sram { dict set srams [lindex $line 1] $corner [lrange $line 2 end] }
      }
    }
    close $results
  }

  puts ""
  puts "Insertion at every sink, and register skew and mean arrival"
  puts [format "%-6s %6s %10s %10s %10s %10s  %s" corner sinks "min (ps)" "max (ps)" "skew (ps)" "mean (ps)" "latest sink"]
  foreach corner {slow typical fast} {
    lassign [dict get $summary $corner] sinks unclocked earliest latest skew mean worst_sink
    puts [format "%-6s %6d %10.1f %10.1f %10.1f %10.1f  %s" \
      $corner $sinks $earliest $latest $skew $mean $worst_sink]
    if {$unclocked > 0} {
      puts "check_clock: FAIL, $unclocked sinks have no clock arrival at the $corner corner"
      incr failed
    }
    if {$latest > $insertion_limit} {
      puts [format "check_clock: FAIL, insertion %.1f ps at the %s corner, limit %d ps" \
        $latest $corner $insertion_limit]
      incr failed
    }
  }

  puts ""
  puts "SRAM clock pins, late arrival and lead on the register mean"
  puts [format "%-36s %10s %10s %10s %10s" pin "slow (ps)" "lead (ps)" "fast (ps)" "lead (ps)"]
  dict for {pin corners} $srams {
    if {![dict exists $corners slow] || ![dict exists $corners fast]} {
      puts "check_clock: FAIL, $pin has no clock arrival at one corner"
      incr failed
      continue
    }
    lassign [dict get $corners slow] slow_arrival slow_lead
    lassign [dict get $corners fast] fast_arrival lead
    set mark [expr {$lead < $sram_clock_lead ? "  FAIL" : ""}]
    puts [format "%-36s %10.1f %10.1f %10.1f %10.1f%s" $pin $slow_arrival $slow_lead $fast_arrival $lead $mark]
    if {$lead < $sram_clock_lead} {
      incr failed
    }
  }
  puts ""
  if {$failed} {
    puts "check_clock: FAIL, $failed misses (insertion limit $insertion_limit ps, SRAM lead at least $sram_clock_lead ps at the fast corner)"
    exit 1
  }
  puts "check_clock: PASS"
  exit 0
}

# ONE CORNER
set corner $::env(CLOCK_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
source $platform_dir/liberty_suppressions.tcl
foreach tag $vt_tags {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${tag}VT_${process}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $::env(STAGE_IN)

set ::clock_tree_built 1
read_sdc constraints/func.sdc

set spef_key SPEF_[string toupper $corner]
if {[info exists ::env($spef_key)]} {
  read_spef $::env($spef_key)
} elseif {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# SINKS
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
set macro_names [lmap cell $macros {get_full_name $cell}]
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_full_name [get_cells -of_objects $pin]] ni $macro_names} {
    lappend registers $pin
  }
}
set gates [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]
set sram_pins {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
    lappend sram_pins $pin
  }
}

# ARRIVALS
# Rising-edge arrivals with the SDC's OCV derates: early for the register mean and late for the
# SRAM pins, which is the hold side of the lead.
set sinks [open $reports/${corner}_sinks.txt w]
puts $sinks "kind pin early_ps late_ps"
set unclocked 0
set count 0
set earliest 1e30
set latest -1e30
set worst_sink ""
set register_early {}
set register_late {}
set sram_late [dict create]
foreach {kind pins} [list register $registers gate $gates sram $sram_pins] {
  foreach pin $pins {
    set name [get_full_name $pin]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      puts $sinks "$kind $name none none"
      incr unclocked
      continue
    }
    puts $sinks [format "%s %s %.1f %.1f" $kind $name $early $late]
    incr count
    set earliest [expr {min($earliest, $early)}]
    if {$late > $latest} {
      set latest $late
      set worst_sink $name
    }
    switch $kind {
      register {
        lappend register_early $early
        lappend register_late $late
      }
      sram {
        dict set sram_late $name $late
      }
    }
  }
}
close $sinks

# SUMMARY
if {[llength $register_early] == 0} {
  puts "check_clock: no register has a clock arrival"
  exit 1
}
set results [open $reports/$corner.txt w]
set mean [expr {[tcl::mathop::+ {*}$register_early] / [llength $register_early]}]
set skew [expr {[tcl::mathfunc::max {*}$register_late] - [tcl::mathfunc::min {*}$register_early]}]
puts $results [list summary [expr {$count + $unclocked}] $unclocked $earliest $latest $skew $mean $worst_sink]
dict for {name late} $sram_late {
  puts $results [list sram $name $late [expr {$mean - $late}]]
}
close $results
