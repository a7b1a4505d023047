source [file dirname [info script]]/kit.tcl

# NETLIST
read_verilog $::env(NETLIST)
link_design tdec
read_sdc constraints/flow.sdc
set_parasitics

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set_dont_use $dont_use

# MEASURED AREA
# Flops are counted at the size of their scan twins, which replace them before placement.
proc measured_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive tag]} {
      set master [[$master getLib] findMaster SDFHx${drive}_ASAP7_75t_$tag]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}
lassign [measured_area] cell_area macro_area

# DIE AND CORE
# The die width is a whole number of band pitches, so that every copy in the row carries the same bands.
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set die_width [expr {$band_pitch * round((sqrt($core_target * $aspect) + 2 * $core_margin_x) / $band_pitch)}]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set row_height 0.27
set core_height [expr {$row_height * ceil($core_target / $core_width / $row_height)}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Rows end on whole sites, so the core is read back from the database.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

utl::info FLW 101 [format "cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height]

# MACROS
proc find_macro {master_name wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name
        && [regexp "(^|\[./\])${wrapper}\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 102 "expected one $master_name in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# M4 pins of the SRAMs sit on the M4 tracks when the macro's origin is on a 48 nm step.
proc on_m4_grid {y} {
  return [expr {0.048 * floor($y / 0.048 + 1e-6)}]
}

# M4 rows and M5 columns of tracks both start at 12 nm on a 48 nm pitch.
proc on_track {value} {
  return [expr {0.012 + 0.048 * round(($value - 0.012) / 0.048)}]
}

set fb0 [find_macro fakeram7_256x256 u_fb0]
set fb1 [find_macro fakeram7_256x256 u_fb1]
set ws0 [find_macro fakeram7_64x256 u_ws0]
set ws1 [find_macro fakeram7_64x256 u_ws1]
lassign [macro_size $fb0] fb_width fb_height
lassign [macro_size $ws0] ws_width ws_height

set fb_y [on_m4_grid [expr {$core_y1 - $fb_height}]]
set ws_y [on_m4_grid [expr {$core_y1 - $ws_height}]]
set fb0_x $core_x0
set fb1_x [expr {$fb0_x + $fb_width + $load_channel}]
set ws0_x [expr {$fb1_x + $fb_width}]
set ws1_x [expr {$core_x1 - $ws_width}]

place_macro -macro_name [$fb0 getName] -location [list $fb0_x $fb_y] -orientation MY -exact
place_macro -macro_name [$fb1 getName] -location [list $fb1_x $fb_y] -orientation R0 -exact
place_macro -macro_name [$ws0 getName] -location [list $ws0_x $ws_y] -orientation MY -exact
place_macro -macro_name [$ws1 getName] -location [list $ws1_x $ws_y] -orientation R0 -exact

# Extrinsic banks: two back-to-back pairs in the middle of the SISO area, west halves facing the
# inner SISO and east halves facing the outer SISOs.
set xb0 [find_macro fakeregfile_128x64 u_xb0]
lassign [macro_size $xb0] xb_width xb_height
set siso_x0 [expr {$ws0_x + $ws_width}]
set siso_x1 $ws1_x
set xb_west_x [expr {0.001 * round(500.0 * ($siso_x0 + $siso_x1) - 1000.0 * $xb_width)}]
set xb_east_x [expr {$xb_west_x + $xb_width}]
set xb_top_y [on_m4_grid [expr {$core_y1 - $xb_height}]]
set xb_bottom_y [expr {$xb_top_y - $xb_height}]

foreach {wrapper x y orientation} [list \
    u_xb0 $xb_west_x $xb_top_y R0 u_xb1 $xb_east_x $xb_top_y MY \
    u_xb2 $xb_west_x $xb_bottom_y R0 u_xb3 $xb_east_x $xb_bottom_y MY] {
  set inst [find_macro fakeregfile_128x64 $wrapper]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

foreach {west east} [list $siso_x0 $xb_west_x [expr {$xb_east_x + $xb_width}] $siso_x1] {
  if {$east - $west < $channel_min} {
    utl::error FLW 103 [format "SISO channel of %.2f um at x = %.2f is under %.1f um" \
      [expr {$east - $west}] $west $channel_min]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# COLUMN BUS PINS
# Each east pin takes exactly its west partner's track, so that abutted copies meet pin to pin.
set column_pins {}
for {set bit 0} {$bit < 55} {incr bit} {
  lappend column_pins "ib_w\[$bit\]" "ib_e\[$bit\]"
}
for {set bit 0} {$bit < 38} {incr bit} {
  lappend column_pins "ob_w\[$bit\]" "ob_e\[$bit\]"
}
set slot 0
foreach {west east} $column_pins {
  set y [on_track [expr {$column_pin_bottom + $slot * $column_pin_pitch}]]
  place_pin -pin_name $west -layer $column_pin_layer -location [list 0 $y] \
    -pin_size $column_pin_size -force_to_die_boundary
  place_pin -pin_name $east -layer $column_pin_layer -location [list $die_width $y] \
    -pin_size $column_pin_size -force_to_die_boundary
  incr slot
}
set band_top [expr {$column_pin_bottom + $slot * $column_pin_pitch}]
if {$band_top > $fb_y} {
  utl::error FLW 104 [format "column pin band reaches %.2f um, above the frame buffers at %.2f um" $band_top $fb_y]
}

# SOUTH PINS
# Scan ports sit under their chain's strip, the rest at the middle of the edge.
set middle [expr {($core_x0 + $core_x1) / 2.0}]
set south_pins [list clk $middle rst_n [expr {$middle + 3.0}] scan_en [expr {$middle - 3.0}]]
for {set bit 0} {$bit < 4} {incr bit} {
  lappend south_pins "id\[$bit\]" [expr {$middle + 6.0 + $bit}]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [expr {$core_x0 + ($chain + 0.5) * $core_width / $scan_chains}]
  lappend south_pins "scan_in\[$chain\]" [expr {$strip - 1.0}] "scan_out\[$chain\]" [expr {$strip + 1.0}]
}
foreach {name x} $south_pins {
  place_pin -pin_name $name -layer $south_pin_layer -location [list [on_track $x] 0] \
    -pin_size $south_pin_size -force_to_die_boundary
}

# RESERVED M7 BANDS
set layer [$tech findLayer $band_layer]
set band_x [expr {($band_pitch - $band_width) / 2.0}]
while {$band_x + $band_width <= $die_width} {
  odb::dbObstruction_create $block $layer \
    [expr {round($band_x * $dbu)}] 0 \
    [expr {round(($band_x + $band_width) * $dbu)}] [expr {round($die_height * $dbu)}]
  set band_x [expr {$band_x + $band_pitch}]
}

# TIE CELLS
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# REPORT
lassign [measured_area] cell_area macro_area
utl::info FLW 105 [format "utilization at floorplan %.1f%%, %d instances" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [llength [$block getInsts]]]

write_db $::env(STAGE_OUT)
