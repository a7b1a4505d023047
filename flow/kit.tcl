source [file dirname [info script]]/settings.tcl

# KIT MESSAGES
source $platform_dir/liberty_suppressions.tcl

# TECHNOLOGY AND CELLS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

# CORNERS
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach tag $vt_tags {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${tag}VT_${process}_nldm_2*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}

# PARASITICS
# Called once a design is loaded. The kit leaves M8 and M9 without resistance, which stops the
# power grid analysis.
proc set_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}
