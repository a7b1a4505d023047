# Writes the clock net of every register of a database, one "instance net" line each, for
# scripts/hold_shift.py to class hold endpoints by the clock net that captures them.
read_db $::env(STAGE_IN)

set out [open $::env(CLOCK_NETS) w]
set registers 0
foreach inst [[ord::get_db_block] getInsts] {
  set clock "NULL"
  foreach pin {CLK clk rclk} {   ;# registers, the SRAMs, the register files' read clock
    if {$clock eq "NULL"} {
      set clock [$inst findITerm $pin]
    }
  }
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  puts $out "[string map {\\ {}} [$inst getName]] [string map {\\ {}} [[$clock getNet] getName]]"
  incr registers
}
close $out
if {$registers == 0} {
  puts "clock_nets: no register with a connected clock pin in $::env(STAGE_IN)"
  exit 1
}
puts "clock_nets: $registers registers written to $::env(CLOCK_NETS)"
