source $::env(PAE_FLOW)/geometry.tcl

# Pins sit on a track of their layer, wholly inside the die and touching its
# edge. place_pin cannot be used, because it moves pins off the notch edges.
proc pae::place_port {name layer_name along edge side} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pitch [$layer getPitch]
  set offset [pae::first_track $layer_name]
  set along [expr {$offset + round(double($along - $offset) / $pitch) * $pitch}]
  set half [expr {[$layer getWidth] / 2}]
  set depth [expr {round(0.2 * $pae::dbu)}]
  switch $side {
    west  { set box [list $edge [expr {$along - $half}] [expr {$edge + $depth}] [expr {$along + $half}]] }
    east  { set box [list [expr {$edge - $depth}] [expr {$along - $half}] $edge [expr {$along + $half}]] }
    south { set box [list [expr {$along - $half}] $edge [expr {$along + $half}] [expr {$edge + $depth}]] }
    north { set box [list [expr {$along - $half}] [expr {$edge - $depth}] [expr {$along + $half}] $edge] }
  }
  set bterm [$pae::block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 910 "No port $name."
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$box
  $bpin setPlacementStatus FIRM
}

proc pae::first_track {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$pae::block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [lindex [$grid getGridY] 0]
  }
  return [lindex [$grid getGridX] 0]
}

proc pae::place_row {names layer_name from to edge side} {
  set step [expr {double($to - $from) / [llength $names]}]
  set along [expr {$from + $step / 2}]
  foreach name $names {
    if {$name ne ""} {
      pae::place_port $name $layer_name [expr {round($along)}] $edge $side
    }
    set along [expr {$along + $step}]
  }
}

proc pae::bus {name end {first 0}} {
  set names {}
  for {set i $first} {$i < $end} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

set margin [expr {round(2.0 * $pae::dbu)}]

# FABRIC PORT ON THE WEST EDGE
set west_low [expr {$pae::core_ly + $pae::sram_h + $margin}]
set west_high [expr {$pae::core_uy - $pae::sram_h - $margin}]
set names [concat [pae::bus in_data 48] in_valid {} in_ready [pae::bus in_data 96 48]]
pae::place_row $names M4 $west_low $west_high 0 west

# RESIDUAL PORT ON THE NOTCH EDGES
set res_pitch [expr {round(0.576 * $pae::dbu)}]
set names [concat res_valid [pae::bus res_data 48]]
set low [expr {$pae::notch_y + $margin}]
pae::place_row $names M4 $low [expr {$low + [llength $names] * $res_pitch}] $pae::notch_x east
set names [concat res_ready [pae::bus res_data 96 48]]
set low [expr {$pae::notch_x + $margin}]
pae::place_row $names M5 $low [expr {$low + [llength $names] * $res_pitch}] $pae::notch_y north

# CLOCK, RESETS AND TEST ON THE SOUTH EDGE
pae::place_port core_clk M5 $pae::clock_x 0 south

# fab_clk enters in the channel of bank 0, the south pin nearest ingest
pae::place_port fab_clk M5 [expr {$pae::bank_x(0) + ($pae::sram_w + $pae::right_offset) / 2}] 0 south
set names {core_rst_n fab_rst_n test_mode scan_en}
for {set i 0} {$i < 16} {incr i} {
  lappend names "scan_in\[$i\]" "scan_out\[$i\]"
}
pae::place_row $names M5 [expr {$pae::south_row_end + $margin}] [expr {$pae::core_ux - $margin}] 0 south

foreach bterm [$pae::block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 911 "Port [$bterm getName] has no place."
  }
}
utl::info FLW 912 "Placed [llength [$pae::block getBTerms]] ports by side."
