# buffer_ports leaves out the inputs that the functional SDC holds by case
# analysis (test_mode, scan_en, scan_in), although shift mode switches them.
# Every port without a buffer of its own gets one here, at its pin.
# insert_buffer crashes unless both new names are given.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc port_buffered {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} {
    return 0
  }
  set master [[[lindex [$net getITerms] 0] getInst] getMaster]
  return [string match BUF* [$master getName]]
}

set added 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $port in $clock_ports || [port_buffered $bterm]} {
    continue
  }
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    utl::warn FLW 972 "Port $port connects to no cell."
    continue
  }
  set name [string map {[ _ ] {}} $port]
  set box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] -location $location \
      -buffer_name "port_buffer_$name" -net_name "port_net_$name"
  } else {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_ports $port] \
      -location $location -buffer_name "port_buffer_$name" -net_name "port_net_$name"
  }
  incr added
}
utl::info FLW 970 "Buffered $added ports that had no buffer."

# Every signal port must now drive, or be driven by, a buffer of its own.
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $port in $clock_ports
      || $net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  if {![port_buffered $bterm]} {
    utl::error FLW 971 "Port $port has no buffer of its own."
  }
}
