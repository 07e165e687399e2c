source $::env(PAE_FLOW)/geometry.tcl

# BANKS BY QUERY
set banks [dict create]
foreach inst [$pae::block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {![regexp {bank[^\[]*\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    utl::error FLW 920 "SRAM [$inst getName] names no bank."
  }
  dict lappend banks $bank $inst
}
if {[dict size $banks] != 8} {
  utl::error FLW 921 "Found [dict size $banks] banks of SRAMs, not 8."
}

# The SRAM pins lie on M4 along the left edge. Their y must fall on the M4
# tracks, or the router reaches every pin off grid.
set sram [[ord::get_db] findMaster fakeram_256x128]
set pin_box [lindex [[lindex [[$sram findMTerm {rd_out[0]}] getMPins] 0] getGeometry] 0]
set pin_center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set m4 [[ord::get_db_tech] findLayer M4]
set m4_pitch [$m4 getPitch]
set m4_origin [lindex [[$pae::block findTrackGrid $m4] getGridY] 0]

proc pae::on_m4_track {y up} {
  upvar pin_center pin_center m4_pitch m4_pitch m4_origin m4_origin
  set steps [expr {double($y + $pin_center - $m4_origin) / $m4_pitch}]
  set steps [expr {$up ? ceil($steps) : floor($steps)}]
  return [expr {$m4_origin + int($steps) * $m4_pitch - $pin_center}]
}

# FACING PAIRS
# The left SRAM is mirrored so that both pin edges face the channel, where
# the bank port logic sits.
dict for {bank insts} $banks {
  if {[llength $insts] != 2} {
    utl::error FLW 922 "Bank $bank has [llength $insts] SRAMs."
  }
  lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] right left
  set y [pae::on_m4_track $pae::bank_y($bank) [expr {$bank < 4}]]
  $left setOrient MY
  $left setLocation $pae::bank_x($bank) $y
  $left setPlacementStatus FIRM
  $right setOrient R0
  $right setLocation [expr {$pae::bank_x($bank) + $pae::right_offset}] $y
  $right setPlacementStatus FIRM
}

# CHANNEL FILL
set channel [expr {$pae::right_offset - $pae::sram_w}]
set channel_area [expr {double($channel) * $pae::sram_h / $pae::dbu / $pae::dbu}]
for {set bank 0} {$bank < 8} {incr bank} {
  set area($bank) 0.0
}
foreach inst [$pae::block getInsts] {
  if {[regexp {^g_bank\\?\[([0-9]+)} [$inst getName] -> bank] && [[$inst getMaster] getType] ne "BLOCK"} {
    set master [$inst getMaster]
    set area($bank) [expr {$area($bank) + double([$master getWidth]) * [$master getHeight] / $pae::dbu / $pae::dbu}]
  }
}
for {set bank 0} {$bank < 8} {incr bank} {
  utl::info FLW 923 [format "Bank %d port %.0f um2 in a channel of %.2f um (%.0f um2, %.0f%%)." \
    $bank $area($bank) [expr {double($channel) / $pae::dbu}] $channel_area \
    [expr {100.0 * $area($bank) / $channel_area}]]
}
