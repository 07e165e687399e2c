# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report. These are the extraction rules' sheet values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# The L outline gives the block system obstructions over the notch, which the
# flow's clean-up before the final DEF cannot delete (ODB-1111). They stay,
# and only the other obstructions are deleted.
rename odb::dbObstruction_destroy ::pae_destroy_obstruction
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    ::pae_destroy_obstruction $obstruction
  }
}

# The scan_en delay cells are kept from repair by dont_touch, which
# global_connect passes over, so their supply pins are joined here.
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[$iterm getNet] eq "NULL" && $type in {POWER GROUND}} {
      $inst setDoNotTouch 0
      $iterm connect [[ord::get_db_block] findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
      $inst setDoNotTouch 1
    }
  }
}
