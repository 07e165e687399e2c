read_db $::env(PAE_ODB)
set views $::env(PAE_VIEWS)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/pae_slice.lef

# The abstract blocks the whole bounding box on every layer, the notch too.
# Its obstructions are cut back to the L, so that the top can place and route
# the ICP accumulator in the notch. SIZE stays the bounding box, because the
# kit's technology LEF defines no OVERLAP layer for a rectilinear outline.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach obstruction [$block getObstructions] {
  if {[$obstruction isSystemReserved]} {
    set box [$obstruction getBBox]
    set outline [odb::subtractSet $outline [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
}
set l_rects {}
foreach rect [odb::getRectangles $outline] {
  set corners {}
  foreach value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
    lappend corners [format %.3f [expr {double($value) / $scale}]]
  }
  lappend l_rects "     RECT  $corners ;"
}
set die_um [list [expr {double([$die xMin]) / $scale}] [expr {double([$die yMin]) / $scale}] \
  [expr {double([$die xMax]) / $scale}] [expr {double([$die yMax]) / $scale}]]

set file [open $views/pae_slice.lef]
set lines [split [read $file] \n]
close $file
set file [open $views/pae_slice.lef w]
puts $file "# written by write_abstract_lef in flow/views_layout.tcl from the final database"
set in_obstruction 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  }
  if {$in_obstruction && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    set whole 1
    foreach value [list $x0 $y0 $x1 $y1] bound $die_um {
      if {abs($value - $bound) > 0.0005} {
        set whole 0
      }
    }
    if {$whole} {
      puts $file [join $l_rects \n]
      continue
    }
  }
  if {[regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  }
  puts $file $line
}
close $file

# NETLIST
# Taps, fill and decap have supply pins only and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/pae_slice.v

# PARASITICS
# The kit gives one rule set, at nominal RC, so both corners carry the same
# extraction and differ only in their cell libraries.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {SS FF} {
  write_spef $views/pae_slice_$corner.spef
}
