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
