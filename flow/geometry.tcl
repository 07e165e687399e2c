namespace eval pae {}

# DIE, CORE AND NOTCH
set pae::block [ord::get_db_block]
set pae::dbu [$pae::block getDbUnitsPerMicron]
set core [$pae::block getCoreArea]
set pae::core_lx [$core xMin]
set pae::core_ly [$core yMin]
set pae::core_ux [$core xMax]
set pae::core_uy [$core yMax]
set die [$pae::block getDieArea]
set pae::die_ux [$die xMax]
set pae::die_uy [$die yMax]

# The notch corner is the one vertex of the L inside its bounding box.
set pae::notch_x $pae::die_ux
set pae::notch_y $pae::die_uy
set points [[$pae::block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  set x [$point getX]
  set y [$point getY]
  if {$x > 0 && $x < $pae::die_ux && $y > 0 && $y < $pae::die_uy} {
    set pae::notch_x $x
    set pae::notch_y $y
  }
}
if {$pae::notch_x == $pae::die_ux} {
  utl::error FLW 901 "The die is not an L polygon."
}

# BANK COLUMNS
set site [[lindex [$pae::block getRows] 0] getSite]
set pae::site_w [$site getWidth]
set sram [[ord::get_db] findMaster fakeram_256x128]
set pae::sram_w [$sram getWidth]
set pae::sram_h [$sram getHeight]

proc pae::snap_up {value step} {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}

set channel [expr {round($::env(PAE_BANK_CHANNEL) * $pae::dbu)}]
set gap [expr {round($::env(PAE_CLOCK_GAP) * $pae::dbu)}]
set pae::bank_pitch [pae::snap_up [expr {2 * $pae::sram_w + $channel}] $pae::site_w]
set pae::right_offset [pae::snap_up [expr {$pae::sram_w + $channel}] $pae::site_w]
set pae::clock_gap [pae::snap_up $gap $pae::site_w]

# Banks 0 to 3 stand on the south edge with the clock gap after bank 1, and
# banks 4 to 7 hang from the north edge of the west arm.
for {set bank 0} {$bank < 8} {incr bank} {
  set column [expr {$bank % 4}]
  set x [expr {$pae::core_lx + $column * $pae::bank_pitch}]
  if {$bank < 4} {
    if {$column >= 2} {
      set x [expr {$x + $pae::clock_gap}]
    }
    set y $pae::core_ly
  } else {
    set y [expr {$pae::core_uy - $pae::sram_h}]
  }
  set pae::bank_x($bank) $x
  set pae::bank_y($bank) $y
}
set pae::clock_x [expr {$pae::bank_x(1) + $pae::bank_pitch + $pae::clock_gap / 2}]
set pae::north_row_end [expr {$pae::bank_x(7) + $pae::bank_pitch}]
set pae::south_row_end [expr {$pae::bank_x(3) + $pae::bank_pitch}]
if {$pae::north_row_end > $pae::notch_x - $pae::core_lx} {
  utl::error FLW 902 "Banks 4 to 7 reach into the notch."
}
if {$pae::south_row_end > $pae::core_ux} {
  utl::error FLW 903 "Banks 0 to 3 reach beyond the east edge."
}
