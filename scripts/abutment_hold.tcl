# Hold margin of the abutment between two copies of tdec, timed flat at one corner from the hand-off
# netlist and parasitics of each copy. The west copy's ib_e and ob_e drive the east copy's ib_w and
# ob_w directly, both clk pins take clocks with the same edges, and the worst hold slack on those
# paths, with the specification's 8 ps of hold uncertainty and 5% OCV, is the clock skew that the top
# can still allow between adjacent copies. A given EAST_CLOCK_LATE delays the east copy's clock, as a
# top with that skew would.
#
#   VIEWS=build/flow/p1/views CORNER=FF sta -no_init -exit scripts/abutment_hold.tcl

set views $::env(VIEWS)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "FF"}]
set east_late [expr {[info exists ::env(EAST_CLOCK_LATE)] ? $::env(EAST_CLOCK_LATE) : 0.0}]
set work [file join $views abutment]
file mkdir $work

# TWO ABUTTED COPIES
set netlist [file join $work row_$corner.v]
set out [open $netlist w]
puts $out "module row (clk_w, clk_e, rst_n, id_w, id_e, scan_en, ib_w, ob_w, ib_e, ob_e);"
puts $out "  input clk_w, clk_e, rst_n, scan_en;"
puts $out "  input \[3:0\] id_w, id_e;"
puts $out "  input \[54:0\] ib_w;"
puts $out "  input \[37:0\] ob_w;"
puts $out "  output \[54:0\] ib_e;"
puts $out "  output \[37:0\] ob_e;"
puts $out "  wire \[54:0\] ib_mid;"
puts $out "  wire \[37:0\] ob_mid;"
puts $out "  wire \[7:0\] scan_mid;"
puts $out "  tdec u_west (.clk(clk_w), .rst_n(rst_n), .id(id_w), .scan_en(scan_en), .scan_in(8'b0),"
puts $out "    .scan_out(scan_mid), .ib_w(ib_w), .ob_w(ob_w), .ib_e(ib_mid), .ob_e(ob_mid));"
puts $out "  tdec u_east (.clk(clk_e), .rst_n(rst_n), .id(id_e), .scan_en(scan_en), .scan_in(scan_mid),"
puts $out "    .scan_out(), .ib_w(ib_mid), .ob_w(ob_mid), .ib_e(ib_e), .ob_e(ob_e));"
puts $out "endmodule"
close $out

source [file dirname [info script]]/../flow/settings.tcl
foreach tag $vt_tags {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${tag}VT_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_verilog [file join $views tdec.v]
read_verilog $netlist
link_design row
foreach copy {u_west u_east} {
  read_spef -path $copy [file join $views tdec.spef]
}

# Each copy's clk pin takes a clock of its own from the top, with the same edges.
create_clock -name clk_w -period 1111 [get_ports clk_w]
create_clock -name clk_e -period 1111 [get_ports clk_e]
set_clock_latency -source $east_late [get_clocks clk_e]
set_propagated_clock [get_clocks {clk_w clk_e}]
set_clock_uncertainty -hold 8 [get_clocks {clk_w clk_e}]
set_clock_uncertainty -hold 8 -from [get_clocks clk_w] -to [get_clocks clk_e]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_case_analysis 0 [get_ports scan_en]
set_input_delay 0 -clock clk_w [get_ports {rst_n id_w* id_e* ib_w* ob_w*}]
set_output_delay 0 -clock clk_e [get_ports {ib_e* ob_e*}]
set_input_transition 20 [all_inputs]

# CROSSING PATHS
set crossing [get_pins {u_east/ib_w[*] u_east/ob_w[*]}]
if {[llength $crossing] != 93} {
  puts "abutment_hold: FAIL, [llength $crossing] crossing pins found, 93 expected"
  exit 1
}
set worst ""
set unconstrained 0
foreach pin $crossing {
  set path [lindex [find_timing_paths -path_delay min -through $pin] 0]
  set slack [expr {$path eq "" ? "" : [get_property $path slack]}]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    incr unconstrained
    continue
  }
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set worst [list $slack [get_full_name $pin]]
  }
}
if {$unconstrained || $worst eq ""} {
  puts "abutment_hold: FAIL, $unconstrained crossing pins have no hold check"
  exit 1
}
report_checks -path_delay min -through [get_pins [lindex $worst 1]] -format full_clock_expanded -digits 1
lassign $worst slack pin
puts [format "abutment_hold: %s, worst hold slack %.1f ps at %s with the east clock %.1f ps late" \
  $corner $slack $pin $east_late]
if {$slack < 0} {
  puts "abutment_hold: FAIL"
  exit 1
}
puts "abutment_hold: PASS"
