read_db $::env(PAE_ODB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# NOTCH CORNER
# The one vertex of the L inside its bounding box.
set notch_x [$die xMax]
set notch_y [$die yMax]
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
    set notch_x [$point getX]
    set notch_y [$point getY]
  }
}
if {$notch_x == [$die xMax]} {
  error "the die is not an L polygon"
}

# PINS BY EDGE
# The notch edges are named by the side that their pins face. Along every
# edge the order runs with the coordinate, so both notch edges count outward
# from the inner corner. The position is the pin's centre on the edge.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "[$bterm getName] has [llength $boxes] pin shapes"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set along $y
    set x [$box xMin]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along $x
    set y [$box yMin]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along $y
    set x [$box xMax]
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along $x
    set y [$box yMax]
  } elseif {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} {
    set edge notch_east
    set along $y
    set x $notch_x
  } elseif {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} {
    set edge notch_north
    set along $x
    set y $notch_y
  } else {
    error "[$bterm getName] is on no edge of the outline"
  }
  lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] [format %.3f [expr {double($x) / $scale}]] [format %.3f [expr {double($y) / $scale}]]]
}

# CSV
set file [open $::env(PAE_PINS) w]
puts $file "# written by scripts/pin_order.tcl from the final database"
puts $file "edge,order,pin,direction,layer,x_um,y_um"
foreach edge {west south east north notch_east notch_north} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name direction layer x y
    incr order
    puts $file [join [list $edge $order $name $direction $layer $x $y] ,]
  }
}
close $file
puts "[llength $rows] pins written to $::env(PAE_PINS)"
