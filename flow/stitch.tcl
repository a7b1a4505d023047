set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# FLOPS BY LOCATION
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  utl::error FLW 401 "only $flop_count scan flops"
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc place_at_pin {inst port} {
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $inst setLocation [$pin_box xMin] [[[ord::get_db_block] getCoreArea] yMin]
  $inst setPlacementStatus PLACED
}

# CHAINS
# Each chain takes an equal share of the flops in a vertical strip, runs north through the strip's
# west half and returns south through its east half, so both ends lie near the south edge.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

  # scan_in drives the chain through a buffer at its pin
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $port_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous
  place_at_pin $buffer $port

  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # scan_out takes the last QN through a port buffer in place of its tie cell
  set port [$block findBTerm "scan_out\[$chain\]"]
  set load $port
  set net [$port getNet]
  while {1} {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq ""} {
      utl::error FLW 402 "scan_out\[$chain\] has no driver"
    }
    set driver_master [[$driver getInst] getMaster]
    if {[string match TIE* [$driver_master getName]]} {
      break
    }
    set load [[$driver getInst] findITerm A]
    if {![string match BUF* [$driver_master getName]] || $load eq "NULL"} {
      utl::error FLW 404 "scan_out\[$chain\] is driven by [[$driver getInst] getName], not by a tie cell"
    }
    set net [$load getNet]
  }
  if {$load eq $port} {
    odb::dbInst_destroy [$driver getInst]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    place_at_pin $buffer $port
  } else {
    $load disconnect
    $load connect $previous
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
  utl::info FLW 403 "chain $chain: [llength $order] flops"
}
