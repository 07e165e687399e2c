set failures 0

proc result {name passed text} {
  global failures
  puts [format "%s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr failures
  }
}

# A target whose data cannot be read is a miss, never a skip.
proc target {name body} {
  if {[catch {uplevel #0 $body} message]} {
    result $name 0 "cannot be checked: [lindex [split $message \n] 0]"
  }
}

proc um {value} {
  global dbu
  return [format "%.2f" [expr {double($value) / $dbu}]]
}

proc some {items} {
  set shown [join [lrange $items 0 4] ", "]
  if {[llength $items] > 5} {
    append shown " and [expr {[llength $items] - 5}] more"
  }
  return $shown
}

# DATABASE
if {![info exists ::env(PAE_ODB)] || ![file readable $::env(PAE_ODB)]} {
  result database 0 "set PAE_ODB to a readable placed or routed database"
  exit 1
}
if {[catch {read_db $::env(PAE_ODB)} message]} {
  result database 0 "cannot read $::env(PAE_ODB): $message"
  exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# FLOW SETTINGS
set config_path [file join [file dirname [info script]] .. flow config.mk]
if {[info exists ::env(PAE_FLOW_CONFIG)]} {
  set config_path $::env(PAE_FLOW_CONFIG)
}
set settings [dict create]
if {[catch {open $config_path} channel]} {
  result settings 0 "cannot read $config_path"
} else {
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $channel
}

# OUTLINE
# The notch corner is the one vertex of the L that lies inside its bounding box.
set die [$block getDieArea]
set die_lx [$die xMin]
set die_ly [$die yMin]
set die_ux [$die xMax]
set die_uy [$die yMax]
set notch_x ""
set notch_y ""
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  set x [$point getX]
  set y [$point getY]
  if {$x > $die_lx && $x < $die_ux && $y > $die_ly && $y < $die_uy} {
    set notch_x $x
    set notch_y $y
  }
}
set core [$block getCoreArea]
if {$notch_x eq ""} {
  result outline 0 "the die is not an L polygon ([$points size] vertices)"
} else {
  result outline 1 "L of [um [expr {$die_ux - $die_lx}]] x [um [expr {$die_uy - $die_ly}]] um, notch corner at ([um $notch_x], [um $notch_y]) um"
}

# UTILIZATION
# The band is 40% to 55% over the L's core area. The outline is sized for 46%
# from the netlist, and taps, scan flops and repair buffers only add to the
# cells, which are about a quarter of the placed area beside the SRAMs.
target utilization {
  set outline [$block getCoreAreaPolygon]
  set polygon [$outline getPoints]
  set core_area 0.0
  for {set i 0} {$i < [$polygon size]} {incr i} {
    set here [$polygon get $i]
    set next [$polygon get [expr {($i + 1) % [$polygon size]}]]
    set core_area [expr {$core_area + double([$here getX]) * [$next getY] - double([$next getX]) * [$here getY]}]
  }
  set core_area [expr {abs($core_area) / 2.0}]

  # A rectangular core over an L die loses the notch, grown by the core margins.
  if {[$outline isRect] && $notch_x ne ""} {
    set inner_x [expr {$notch_x - ($die_ux - [$core xMax])}]
    set inner_y [expr {$notch_y - ($die_uy - [$core yMax])}]
    set core_area [expr {$core_area - double([$core xMax] - $inner_x) * ([$core yMax] - $inner_y)}]
  }

  if {$core_area <= 0} {
    error "the database has no core area"
  }

  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set percent [expr {100.0 * $cell_area / $core_area}]
  result utilization [expr {$percent >= 40.0 && $percent <= 55.0}] [format \
    "%.1f%% of the L core area (%.0f of %.0f um2, band 40%% to 55%%)" $percent \
    [expr {$cell_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
}

# KEEP-OUTS
target keep-outs {
  if {$notch_x eq ""} {
    error "no notch"
  }
  # Global placement leaves standard cells off the site grid, and some sit
  # over the notch's edge until the detailed placer moves them to legal
  # sites. There only macros and rows are judged, and the cells are listed.
  # The legal placement is judged in full on the final database.
  set global [expr {[info exists ::env(PAE_PLACEMENT)] && $::env(PAE_PLACEMENT) eq "global"}]
  set inside {}
  set unplaced {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
      if {$global && ![[$inst getMaster] isBlock]} {
        lappend unplaced [$inst getName]
      } else {
        lappend inside [$inst getName]
      }
    }
  }
  if {[llength $unplaced] > 0} {
    puts "NOTE keep-outs    [llength $unplaced] standard cells over the notch before legalization, not judged here: [some $unplaced]"
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
      lappend inside "row [$row getName]"
    }
  }
  if {[llength $inside] == 0} {
    if {$global} {
      result keep-outs 1 "no macro or row in the notch (standard cells are judged once legal)"
    } else {
      result keep-outs 1 "no cell, macro or row in the notch"
    }
  } else {
    result keep-outs 0 "[llength $inside] objects in the notch: [some $inside]"
  }
}

# PIN SIDES
# Fabric pins on the west edge, residual pins on the notch's inner edges, and
# clocks, resets and test pins on the south edge.
target pins {
  set wrong {}
  set placed 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE"} {
        lappend boxes {*}[$bpin getBoxes]
      }
    }
    if {[llength $boxes] == 0} {
      lappend wrong "$name unplaced"
      continue
    }
    set sides {}
    foreach box $boxes {
      if {[$box xMin] == $die_lx} {
        lappend sides west
      }
      if {[$box yMin] == $die_ly} {
        lappend sides south
      }
      if {$notch_x ne "" && (([$box xMax] == $notch_x && [$box yMin] >= $notch_y) || ([$box yMax] == $notch_y && [$box xMin] >= $notch_x))} {
        lappend sides notch
      }
    }
    switch -glob -- $name {
      in_* { set side west }
      res_* { set side notch }
      core_clk - fab_clk - core_rst_n - fab_rst_n - test_mode - scan_en - scan_in* - scan_out* { set side south }
      default { set side "" }
    }
    if {$side eq ""} {
      lappend wrong "$name has no side rule"
    } elseif {$side ni $sides} {
      lappend wrong "$name off the $side edge"
    } else {
      incr placed
    }
  }
  if {[llength $wrong] == 0} {
    result pins 1 "$placed pins on their edges"
  } else {
    result pins 0 "[llength $wrong] pins misplaced: [some $wrong]"
  }
}

# MACROS
# Each bank is a facing pair, the left SRAM MY and the right R0. Banks 0 to 3
# stand on the south edge and 4 to 7 on the west arm's north edge, within
# 1 um because the flow snaps each pair to an M4 track.
target macros {
  set tolerance [expr {$dbu * 1}]
  set banks [dict create]
  set wrong {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
      lappend wrong "[$inst getName] is in no bank"
      continue
    }
    dict lappend banks $bank $inst
  }
  if {[dict size $banks] != 8} {
    lappend wrong "[dict size $banks] banks instead of 8"
  }
  dict for {bank insts} $banks {
    if {[llength $insts] != 2} {
      lappend wrong "bank $bank has [llength $insts] macros"
      continue
    }
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts] left right
    if {[$left getOrient] ne "MY"} {
      lappend wrong "bank $bank left [$left getName] is [$left getOrient]"
    }
    if {[$right getOrient] ne "R0"} {
      lappend wrong "bank $bank right [$right getName] is [$right getOrient]"
    }
    foreach inst $insts {
      set box [$inst getBBox]
      if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend wrong "[$inst getName] unplaced"
      } elseif {$bank < 4 && [$box yMin] - [$core yMin] > $tolerance} {
        lappend wrong "bank $bank off the south edge by [um [expr {[$box yMin] - [$core yMin]}]] um"
      } elseif {$bank >= 4 && ([$core yMax] - [$box yMax] > $tolerance || ($notch_x ne "" && [$box xMax] > $notch_x))} {
        lappend wrong "bank $bank off the west arm's north edge"
      }
    }
  }
  if {[llength $wrong] == 0} {
    result macros 1 "8 banks of two SRAMs, left MY and right R0, on their edges"
  } else {
    result macros 0 "[llength $wrong] faults: [some [lsort -unique $wrong]]"
  }
}

# SCAN CHAINS
# Chains are traced in the netlist from each scan_in port through SI pins to
# its scan_out port. Buffers and inverters on the way are passed through.
proc single_input {inst} {
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The SI pins and scan outputs reached from a net through buffers.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[single_input $inst] && [output_net $inst] ne "NULL"} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $found
}

# The input port that clocks a flop, traced back through buffers and clock gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    set clock [$gate findITerm CLK]
    if {$clock ne "NULL"} {
      set net [$clock getNet]
    } elseif {[single_input $gate]} {
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

target chains {
  set count [dict get $settings PAE_SCAN_CHAINS]
  if {$count != 16} {
    error "PAE_SCAN_CHAINS is $count, the plan has 16"
  }
  set wrong {}
  set lengths {}
  array unset on_chain
  array set on_chain {}
  set unstitched 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "no scan_in\[$chain\] port"
    }
    set loads [scan_loads [$port getNet]]
    set flops {}
    set end ""
    while {[llength $loads] == 1} {
      set load [lindex $loads 0]
      if {[string match *dbBTerm* $load]} {
        set end [$load getName]
        break
      }
      set inst [$load getInst]
      if {[info exists on_chain([$inst getName])]} {
        set end "a loop at [$inst getName]"
        break
      }
      lappend flops $inst
      set on_chain([$inst getName]) $chain
      set next [output_net $inst]
      if {$next eq "NULL"} {
        break
      }
      set loads [scan_loads $next]
    }
    if {[llength $flops] == 0} {
      incr unstitched
      continue
    }
    if {$end ne "scan_out\[$chain\]"} {
      lappend wrong "chain $chain stops after [llength $flops] flops at [expr {$end eq "" ? "[llength $loads] scan loads" : $end}]"
    }
    set wanted [expr {$chain == 15 ? "fab_clk" : "core_clk"}]
    foreach inst $flops {
      set clock [clock_port $inst]
      if {$clock ne $wanted} {
        lappend wrong "chain $chain holds [$inst getName] on [expr {$clock eq "" ? "no clock port" : $clock}]"
      }
    }
    set last [[lindex $flops end] getName]
    if {[string match {*.first$*} $last]} {
      lappend wrong "chain $chain ends on synchronizer stage $last"
    }
    if {$chain < 15} {
      lappend lengths [llength $flops]
    }
  }
  if {$unstitched > 0} {
    error "$unstitched of $count chains are not stitched yet"
  }

  # Every flop but the asynchronous reset synchronizers must be on a chain.
  set loose {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF} [$master getName]] && ![string match DFFASRH* [$master getName]]} {
      lappend loose "[$inst getName] is no scan flop"
    } elseif {[$inst findITerm SI] ne "NULL" && ![info exists on_chain([$inst getName])]} {
      lappend loose "[$inst getName] is on no chain"
    }
  }
  lappend wrong {*}$loose

  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest > 1.1 * $shortest} {
    lappend wrong "core_clk chains run from $shortest to $longest flops, over 10% apart"
  }
  if {[llength $wrong] == 0} {
    result chains 1 "$count chains, core_clk chains of $shortest to $longest flops, [array size on_chain] flops in all"
  } else {
    result chains 0 "[llength $wrong] faults: [some $wrong]"
  }
}

# MACRO LEGALITY
# Each SRAM lies inside the core on the manufacturing grid, and no two overlap.
target legality {
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set srams {}
  set wrong {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams $inst
    }
  }
  foreach inst $srams {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend wrong "[$inst getName] outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend wrong "[$inst getName] off the grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend wrong "[$inst getName] not fixed"
    }
  }
  foreach first $srams {
    set one [$first getBBox]
    foreach second $srams {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set two [$second getBBox]
      if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
        lappend wrong "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $srams] != 16} {
    lappend wrong "[llength $srams] SRAMs, 16 expected"
  }
  if {[llength $wrong] == 0} {
    result legality 1 "16 SRAMs inside the core, on the grid, fixed and apart"
  } else {
    result legality 0 "[llength $wrong] faults: [some $wrong]"
  }
}

# SUPPLIES
# Every supply pin of every instance is on VDD or VSS, by its kind.
target supplies {
  set wrong {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      set wanted [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend wrong "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$pins == 0} {
    error "no supply pins found"
  }
  if {[llength $wrong] == 0} {
    result supplies 1 "$pins supply pins, each on VDD or VSS"
  } else {
    result supplies 0 "[llength $wrong] unconnected or misconnected: [some $wrong]"
  }
}

# SLVT SHARE
# At most 32% of the standard cells are SLVT. Taps, fillers and decaps are
# physical cells and are left out of both counts.
target slvt {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    error "no standard cells found"
  }
  set percent [expr {100.0 * $slvt / $cells}]
  result slvt [expr {$percent <= 32.0}] [format "%.1f%% SLVT (%d of %d cells, at most 32%%)" $percent $slvt $cells]
}

# ROUTING LAYERS
target layers {
  set top [dict get $settings MAX_ROUTING_LAYER]
  if {$top ne "M7"} {
    error "MAX_ROUTING_LAYER is $top, the target is M7"
  }
  set top_level [[$tech findLayer M7] getRoutingLevel]
  set above {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend above "pin [$bterm getName]"
        }
      }
    }
  }
  set routed 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    incr routed
    $decoder begin [$net getWire]

    # The decoder holds the current layer, which a via moves to its other side.
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer eq "NULL"} {
        continue
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend above "net [$net getName]"
        break
      }
    }
  }
  set wiring [expr {$routed == 0 ? "no signal wiring yet" : "$routed routed nets"}]
  if {[llength $above] == 0} {
    result layers 1 "MAX_ROUTING_LAYER M7, nothing above M7 ($wiring)"
  } else {
    result layers 0 "[llength $above] signal shapes above M7: [some [lsort -unique $above]]"
  }
}

exit [expr {$failures > 0}]
