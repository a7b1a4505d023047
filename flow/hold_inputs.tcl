source flow/kit.tcl
source flow/reporting.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_parasitics
set_false_path -setup -from [get_ports scan_en]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_IN)
}
report_slack "before input hold"

# INPUT PATHS
# With both corners loaded, this timer counts the input budgets from a register clocked about 15 ps
# later at FF than the one sign-off picks, so an input path that reads under 20 ps here can miss hold
# in sign-off (id[0] to u_bus_in/symbol_first read +12.8 ps here and -2.3 ps in sign-off in run p1
# eco). Such paths are slowed by swapping their SLVT gates for the LVT cell of the same
# footprint and pins, which leaves every wire in place.
set margin 20.0
set swaps {}
for {set round 1} {$round <= 10} {incr round} {
  set paths [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -scenes fast \
    -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
  if {![llength $paths]} {
    break
  }
  set changed 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base] && ![string match DFF* $base] && ![string match SDF* $base]} {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        set slow [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
        if {$slow eq "NULL" || [$slow getWidth] != [[$inst getMaster] getWidth]} {
          continue
        }
        replace_cell $cell ${base}_ASAP7_75t_L
        lappend swaps [list [get_full_name $cell] $master ${base}_ASAP7_75t_L]
        incr changed
      }
    }
  }
  utl::info FLW 750 "input hold: round $round, [llength $paths] paths under $margin ps, $changed cells swapped"
  if {!$changed} {
    break
  }
}

set list [open $::env(REPORTS)/input_hold_swaps.txt w]
foreach swap $swaps {
  puts $list $swap
}
close $list
foreach path [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -scenes fast \
    -group_path_count 5 -endpoint_path_count 1 -slack_max $margin] {
  utl::info FLW 751 [format "input hold: %s %.1f ps" [get_full_name [get_property $path endpoint]] \
    [sta::time_sta_ui [get_property $path slack]]]
}
report_slack "after input hold"
write_db $::env(STAGE_OUT)
