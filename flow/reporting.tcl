proc report_slack {stage} {
  foreach {corner check} {slow max fast min} {
    set scene [sta::find_scene $corner]
    utl::info FLW 401 [format "%s: worst %s slack %.1f ps, tns %.1f ps at the %s corner" $stage $check \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $check]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]] $corner]
  }
}

proc count_markers {file} {
  set count 0
  if {[file exists $file]} {
    set report [open $file]
    while {[gets $report line] >= 0} {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $report
  }
  return $count
}

# Hold slack of every register data pin under 50 ps, for comparing one parasitic estimate with
# the next.
proc write_hold_slacks {file} {
  set out [open $file w]
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < 50} {
      puts $out "[get_full_name $pin] $slack"
    }
  }
  close $out
}
