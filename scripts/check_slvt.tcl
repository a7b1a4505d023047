set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 32.0}]   ;# percent of standard cells

read_db $::env(STAGE_IN)

# CELL COUNT
# Macros and the physical-only cells (taps, fill, decap) are left out of both counts.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "check_slvt: FAIL, no standard cells in $::env(STAGE_IN)"
  exit 1
}

# VERDICT
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share > $limit ? "FAIL" : "PASS"}]
puts [format "check_slvt: %s, %d of %d standard cells are SLVT (%.1f%%, limit %.1f%%)" \
  $verdict $slvt $cells $share $limit]
if {$verdict eq "FAIL"} {
  exit 1
}
