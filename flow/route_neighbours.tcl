# A cell that a new or resized cell abuts can lose the access point that its
# old wires use, and the router then stops with DRT-1231 on a net that the
# repair never touched (the repair stage on r18, at a scan-enable pin beside
# a hold buffer). Every net of such a neighbour loses its wires and is
# routed again.
proc clear_changed_neighbours {start_odb} {
  set block [ord::get_db_block]
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start_odb
  set start_cells [dict create]
  foreach inst [[[$start_db getChip] getBlock] getInsts] {
    dict set start_cells [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
  }
  odb::dbDatabase_destroy $start_db

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]
        || [dict get $start_cells $name] ne "[[$inst getMaster] getName] [$inst getLocation]"} {
      set box [$inst getBBox]
      lappend changed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set reach [ord::microns_to_dbu 0.5]
  set cleared [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    foreach other $changed {
      lassign $other ox0 oy0 ox1 oy1
      if {$x0 > $ox1 + $reach || $x1 < $ox0 - $reach || $y0 > $oy1 || $y1 < $oy0} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          dict set cleared [$net getName] 1
        }
      }
      break
    }
  }
  utl::info FLW 970 "[llength $changed] cells changed, [dict size $cleared] nets of their neighbours are routed again."
}

# The router can still find a pin of a net that kept its old wires without
# an access point (DRT-1231), away from any change: on r18's repair stage
# the SE pin of u_m2.carry[26] in the lane, whose neighbours were all
# unchanged. Nets named in the flow's list lose their wires and are routed
# again from their guides.
proc clear_named_nets {names} {
  foreach name [split [string trim $names]] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 983 "No net $name to clear."
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 984 "Cleared the wires of $name."
  }
}
