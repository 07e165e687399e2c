namespace eval pae {}
set pae::block [ord::get_db_block]

# SCAN FLOPS BY CLOCK
set domains {core_clk fab_clk}
set scan_flops {}
foreach inst [$pae::block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] $inst
  }
}
foreach clock $domains {
  set members($clock) {}
  foreach sta_inst [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $sta_inst]
    if {[dict exists $scan_flops [$inst getName]]} {
      lappend members($clock) $inst
    }
  }
}
set clocked [expr {[llength $members(core_clk)] + [llength $members(fab_clk)]}]
if {$clocked != [dict size $scan_flops]} {
  utl::error FLW 940 "Of [dict size $scan_flops] scan flops, $clocked have exactly one clock."
}

# SYNCHRONIZER PAIRS
# A synchronizer's first stage is stitched right ahead of its own second
# stage, so its output still reaches only that flop and no chain ends on it.
proc pae::chain_units {insts} {
  set by_name [dict create]
  foreach inst $insts {
    dict set by_name [$inst getName] $inst
  }
  set units {}
  set paired {}
  dict for {name inst} $by_name {
    if {![regexp {^(.*)\.first\$_DFF} $name -> prefix]} {
      continue
    }
    set seconds {}
    foreach key [dict keys $by_name] {
      if {[string first "$prefix.synced\$_DFF" $key] == 0} {
        lappend seconds $key
      }
    }
    if {[llength $seconds] != 1} {
      utl::error FLW 941 "Synchronizer $prefix has no single second stage."
    }
    set second_name [lindex $seconds 0]
    lappend units [list $inst [dict get $by_name $second_name]]
    lappend paired $name $second_name
  }
  dict for {name inst} $by_name {
    if {$name ni $paired} {
      lappend units [list $inst]
    }
  }
  return $units
}

proc pae::unit_x {unit} {
  return [lindex [[lindex $unit 0] getLocation] 0]
}

proc pae::unit_y {unit} {
  return [lindex [[lindex $unit 0] getLocation] 1]
}

proc pae::flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength $unit]
  }
  return $count
}

# Split units sorted by x into groups of nearly equal flop count.
proc pae::split_by_x {units groups} {
  set units [lsort -command {apply {{a b} {expr {[pae::unit_x $a] - [pae::unit_x $b]}}}} $units]
  set total [pae::flop_count $units]
  set result {}
  set group {}
  set done 0
  foreach unit $units {
    lappend group $unit
    incr done [llength $unit]
    if {$done * $groups >= $total * ([llength $result] + 1) && [llength $result] < $groups - 1} {
      lappend result $group
      set group {}
    }
  }
  lappend result $group
  return $result
}

proc pae::unit_clock {unit} {
  return [[[[lindex $unit 0] findITerm CLK] getNet] getName]
}

# Sort units along y, keeping the flops of one clock net together. A clock
# net is one clock gate's branch, whose flops are close in latency once the
# tree is built, so a chain changes branch only where a group ends. Mixed
# branches gave 4,500 scan-in hold misses after the tree.
proc pae::along_y {units direction} {
  set sums [dict create]
  set counts [dict create]
  foreach unit $units {
    set clock [pae::unit_clock $unit]
    dict incr sums $clock [pae::unit_y $unit]
    dict incr counts $clock
  }
  set keyed {}
  foreach unit $units {
    set clock [pae::unit_clock $unit]
    set mean [expr {[dict get $sums $clock] / [dict get $counts $clock]}]
    lappend keyed [list [expr {$direction * $mean}] $clock [expr {$direction * [pae::unit_y $unit]}] $unit]
  }
  # lsort is stable, so the last sort is the first key.
  set sorted [lsort -integer -index 2 $keyed]
  set sorted [lsort -index 1 $sorted]
  set sorted [lsort -integer -index 0 $sorted]
  set result {}
  foreach entry $sorted {
    lappend result [lindex $entry 3]
  }
  return $result
}

# Each chain runs up the west half of its strip and down the east half, so
# both ends lie near the south edge where the scan pins are.
proc pae::order_strip {units} {
  lassign [pae::split_by_x $units 2] west east
  set flops {}
  foreach unit [concat [pae::along_y $west 1] [pae::along_y $east -1]] {
    lappend flops {*}$unit
  }
  return $flops
}

set core_chains [expr {$::env(PAE_SCAN_CHAINS) - 1}]
set chains {}
foreach strip [pae::split_by_x [pae::chain_units $members(core_clk)] $core_chains] {
  lappend chains [list core_clk [pae::order_strip $strip]]
}
lappend chains [list fab_clk [pae::order_strip [pae::chain_units $members(fab_clk)]]]

# STITCHING
# SDFH has QN only, so every stage inverts the shifted bit. The chain file
# lists each chain from scan_in to scan_out for the shift simulation.
proc pae::output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $pae::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "chain clock position instance"
set lengths {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lassign [lindex $chains $chain] clock flops
  set scan_in [$pae::block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $pae::block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set position 0
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [pae::output_net $inst]
    puts $chain_file "$chain $clock $position [$inst getName]"
    incr position
  }

  # The RTL ties scan_out low. Its tie cell goes once the port is moved to
  # the last flop of the chain.
  set scan_out [$pae::block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  lappend lengths [llength $flops]
}
close $chain_file

set core_lengths [lrange $lengths 0 end-1]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
utl::info FLW 942 "Stitched [llength $lengths] chains: core_clk $shortest to $longest flops, fab_clk [lindex $lengths end]."
if {$longest > 1.1 * $shortest} {
  utl::error FLW 943 "The core_clk chains differ by more than 10%."
}

# SPARE GATES
# Spares are scattered over the box that holds the middle 80% of fold and
# register cells, in clusters of four gates that share one tie cell.
set xs {}
set ys {}
foreach inst [$pae::block getInsts] {
  if {[regexp {^u_(fold|regs)\.} [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
if {[llength $xs] < 10} {
  utl::error FLW 944 "Found no fold or register cells to put spares beside."
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set count [llength $xs]
set low_x [lindex $xs [expr {$count / 10}]]
set high_x [lindex $xs [expr {$count * 9 / 10}]]
set low_y [lindex $ys [expr {$count / 10}]]
set high_y [lindex $ys [expr {$count * 9 / 10}]]

set spare_types {NAND2x1 NOR2x1 AOI22x1 OAI21x1 INVx2 AO21x1 XOR2x1 BUFx2}
set db [ord::get_db]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set columns 4
set rows 3
set spares 0

# Spares are dont_touch, which global_connect passes over, so their supply
# pins are joined here.
set vdd [$pae::block findNet VDD]
set vss [$pae::block findNet VSS]
proc pae::join_supplies {inst vdd vss} {
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER { $iterm connect $vdd }
      GROUND { $iterm connect $vss }
    }
  }
}

for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set cluster [expr {$row * $columns + $column}]
    set x [expr {$low_x + ($high_x - $low_x) * (2 * $column + 1) / (2 * $columns)}]
    set y [expr {$low_y + ($high_y - $low_y) * (2 * $row + 1) / (2 * $rows)}]
    set tie [odb::dbInst_create $pae::block $tie_master "spare_tie_$cluster"]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    pae::join_supplies $tie $vdd $vss
    set tie_net [odb::dbNet_create $pae::block "spare_low_$cluster"]
    [$tie findITerm L] connect $tie_net
    for {set k 0} {$k < 4} {incr k} {
      set type [lindex $spare_types [expr {($cluster * 4 + $k) % [llength $spare_types]}]]
      set master [$db findMaster "${type}_ASAP7_75t_L"]
      set spare [odb::dbInst_create $pae::block $master "spare_${cluster}_$k"]
      $spare setLocation [expr {$x + ($k + 1) * 2000}] $y
      $spare setPlacementStatus PLACED
      pae::join_supplies $spare $vdd $vss
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $spare setDoNotTouch 1
      incr spares
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
  }
}
global_connect
utl::info FLW 945 "Added $spares spare gates in [expr {$rows * $columns}] clusters."
