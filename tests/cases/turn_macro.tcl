read_db $::env(PAE_ODB)
set block [ord::get_db_block]

# LEFT SRAM OF BANK 0
set left ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {g_bank\\?\[0\\?\]} [$inst getName]]} {
    continue
  }
  if {$left eq "" || [[$inst getBBox] xMin] < [[$left getBBox] xMin]} {
    set left $inst
  }
}

# Turned to R0 in its own place, so its pins face away from the channel.
set box [$left getBBox]
set status [$left getPlacementStatus]
$left setPlacementStatus PLACED
$left setOrient R0
$left setLocation [$box xMin] [$box yMin]
$left setPlacementStatus $status
write_db $::env(PAE_BAD_ODB)
