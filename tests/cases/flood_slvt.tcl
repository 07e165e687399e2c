read_db $::env(PAE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# EVERY OTHER CELL TO SLVT
# Half of the LVT and RVT cells take their SLVT twin, which puts the share
# near 50%.
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr count
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$count % 2 == 0 && $twin ne "NULL" && ![$inst isDoNotTouch]} {
    $inst swapMaster $twin
  }
}
write_db $::env(PAE_BAD_ODB)
