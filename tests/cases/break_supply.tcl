read_db $::env(PAE_ODB)
set block [ord::get_db_block]

# ONE CELL OFF ITS GROUND
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "GROUND"} {
      $iterm disconnect
      break
    }
  }
  break
}

# SRAM OF BANK 1 ONTO BANK 0
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set moved [lindex $srams 1]
set target [[lindex $srams 0] getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$target xMin] + 1000}] [$target yMin]
$moved setPlacementStatus FIRM
write_db $::env(PAE_BAD_ODB)
