source [file dirname [info script]]/kit.tcl

read_db $::env(STAGE_IN)
read_sdc constraints/flow.sdc
set_parasitics

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

lassign $m5_strap width spacing pitch
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset 0.300
lassign $m6_strap width spacing pitch
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset 0.513

# M7 carries two VDD and VSS pairs in each gap between reserved bands, so that the bands stay free
# for the top's buses. Offsets count from the core's lower left corner.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set gap_start [expr {($band_pitch + $band_width) / 2.0}]
lassign $m7_strap width spacing
foreach pair $m7_pairs {
  add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $band_pitch \
    -offset [expr {$gap_start + $pair - $core_x0}]
}

lassign $m8_strap width spacing pitch
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset 2.000
lassign $m9_strap width spacing pitch
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Via pitches widened from the kit's defaults, which break the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $::env(STAGE_OUT)
