set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_verilog $::env(PAE_NETLIST)
link_design -hier pae_slice

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc count_module {module} {
  upvar dbu dbu
  set cells 0
  set flops 0
  set area 0.0
  foreach inst [$module getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      continue
    }
    incr cells
    if {[regexp {^(SDFH|DFF)} [$master getName]]} {
      incr flops
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  foreach child [$module getChildren] {
    lassign [count_module [$child getMaster]] child_cells child_flops child_area
    incr cells $child_cells
    incr flops $child_flops
    set area [expr {$area + $child_area}]
  }
  return [list $cells $flops $area]
}

# Units are the top's instances, with the bank ports and lanes summed.
set rows [dict create]
set top [$block getTopModule]
foreach child [$top getChildren] {
  set unit [regsub {\\?\[[0-9]+\\?\].*$} [$child getName] {}]
  lassign [count_module [$child getMaster]] cells flops area
  if {![dict exists $rows $unit]} {
    dict set rows $unit [list 0 0 0 0.0]
  }
  lassign [dict get $rows $unit] copies sum_cells sum_flops sum_area
  dict set rows $unit [list [incr copies] [incr sum_cells $cells] [incr sum_flops $flops] [expr {$sum_area + $area}]]
}
set glue_cells 0
set glue_area 0.0
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    incr glue_cells
    set glue_area [expr {$glue_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
dict set rows top [list 1 $glue_cells 0 $glue_area]

puts [format "%-10s %6s %8s %8s %10s %9s" unit copies cells flops area_um2 per_copy]
set total_cells 0
set total_flops 0
set total_area 0.0
dict for {unit row} $rows {
  lassign $row copies cells flops area
  puts [format "%-10s %6d %8d %8d %10.1f %9d" $unit $copies $cells $flops $area [expr {$cells / $copies}]]
  incr total_cells $cells
  incr total_flops $flops
  set total_area [expr {$total_area + $area}]
}
puts [format "%-10s %6s %8d %8d %10.1f" total "" $total_cells $total_flops $total_area]
