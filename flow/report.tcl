source [file dirname [info script]]/kit.tcl

read_db $::env(STAGE_IN)
read_sdc constraints/$::env(MODE).sdc
set_parasitics
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(REPORTS)/$::env(MODE)
file mkdir $reports

# CELLS AND AREA
set counts [dict create cells 0 taps 0 macros 0 scan_flops 0 clock_gates 0 buffers 0 slvt 0]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDFH* $name]} { dict incr counts scan_flops }
  if {[string match ICG* $name]} { dict incr counts clock_gates }
  if {[regexp {^(BUF|INV|HB)} $name]} { dict incr counts buffers }
  if {[string match *_SL $name]} { dict incr counts slvt }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set summary [open $reports/summary.txt w]
dict for {key value} $counts {
  puts $summary [format "%-24s %d" $key $value]
}
puts $summary [format "%-24s %.1f" slvt_pct [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $summary [format "%-24s %.1f" cell_area_um2 $cell_area]
puts $summary [format "%-24s %.1f" macro_area_um2 $macro_area]
puts $summary [format "%-24s %.1f" core_area_um2 $core_area]
puts $summary [format "%-24s %.1f" utilization_pct [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# TIMING
# The planned lead of the SRAM clock branch is modelled as in placement repair.
set_clock_latency -$sram_clock_lead [get_pins -hierarchical */u_macro/*clk]

foreach {corner check} {slow max fast min} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%-24s %.1f" worst_${check}_slack_ps_$corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]]
  puts $summary [format "%-24s %.1f" tns_${check}_ps_$corner \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]]
  puts $summary [format "%-24s %d" violations_$check [sta::endpoint_violation_count $check]]
}
close $summary

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $reports/hold_paths.txt

# WORST PATHS BY UNIT
# Units are the top-level instance names (u_loader, u_inner and so on), and tdec stands for ports
# and top-level registers.
proc unit_of {pin_name} {
  set name [string map {\\ {}} $pin_name]
  regsub {/[^/]*$} $name {} inst
  set parts [split $inst /]
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "tdec"}]
}
set by_unit [dict create]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 \
                    -endpoint_path_count 1 -sort_by_slack] {
  set path [$path_end path]
  set from [get_full_name [[$path start_path] pin]]
  set to [get_full_name [lindex [$path pins] 0]]
  set key "[unit_of $from] -> [unit_of $to]"
  if {![dict exists $by_unit $key]} {
    dict set by_unit $key [list [sta::time_sta_ui [$path_end slack]] $from $to]
  }
}
set out [open $reports/setup_by_unit.txt w]
foreach entry [lsort -real -index 1 [lmap {key value} $by_unit {list $key {*}$value}]] {
  lassign $entry key slack from to
  puts $out [format "%8.1f  %-40s %s -> %s" $slack $key $from $to]
}
close $out

utl::info FLW 501 "reports in $reports"
