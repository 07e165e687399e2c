package require json
source $::env(SCRIPTS_DIR)/load.tcl
namespace eval pae {}

# START DATABASE
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PAE_ECO_START)
read_sdc $::env(PAE_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

set pae::block [ord::get_db_block]
set pae::db [ord::get_db]
set patch_file [open $::env(PAE_ECO_PATCH)]
set patch [json::json2dict [read $patch_file]]
close $patch_file
foreach key {cells flops nets rewire removed} {
  if {![dict exists $patch $key]} {
    dict set patch $key {}
  }
}

# NAMES
# The patch gives names as Verilog writes them, and the database escapes
# brackets in names that are not a bus bit.
proc pae::name_forms {name} {
  set forms [list $name]
  if {[string first "\\" $name] < 0} {
    lappend forms [string map {[ \\[ ] \\]} $name]
    if {[regexp {^(.*)(\[[0-9]+\])$} $name -> stem bit]} {
      lappend forms "[string map {[ \\[ ] \\]} $stem]$bit"
    }
  }
  return $forms
}

proc pae::find {kind name} {
  foreach form [pae::name_forms $name] {
    set object [$pae::block find$kind $form]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

proc pae::db_name {name} {
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}

# Patch nets are created before any is looked up, so a name that is not
# found is a fault of the patch.
proc pae::need {kind name} {
  set object [pae::find $kind $name]
  if {$object eq "NULL"} {
    utl::error FLW 960 "The patch names [string tolower $kind] $name, which is not in the database."
  }
  return $object
}

proc pae::is_fill {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc pae::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pae::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# START STATE
set start_cells [dict create]
foreach inst [$pae::block getInsts] {
  if {![pae::is_fill $inst]} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
set start_status [dict create]
foreach inst [$pae::block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# FILL AND INCREMENTAL ROUTING
remove_fillers
global_route -start_incremental

# Nets whose pins change lose their wires before the router runs again.
set touched_nets [dict create]
proc pae::touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] $net
  }
}

# PATCH NETS
foreach name [dict get $patch nets] {
  if {[pae::find Net $name] eq "NULL"} {
    odb::dbNet_create $pae::block [pae::db_name $name]
  }
}

# TARGET PLACES
# A new cell goes to the mean place of the start cells that share its nets,
# a new flop to the mean of its near instances. Cells that touch only other
# new cells take their neighbours' places, so the mean is taken twice.
proc pae::mean {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set fold_places {}
foreach inst [$pae::block getInsts] {
  if {[regexp {^u_(fold|regs)\.} [$inst getName]]} {
    lappend fold_places [pae::center $inst]
  }
}
set default_place [pae::mean $fold_places]

set targets [dict create]
foreach flop [dict get $patch flops] {
  set points {}
  foreach name [dict get $flop near] {
    set inst [pae::find Inst $name]
    if {$inst ne "NULL"} {
      lappend points [pae::center $inst]
    }
  }
  if {[llength $points] == 0} {
    lappend points $default_place
  }
  dict set targets [dict get $flop name] [pae::mean $points]
}
set new_cells [dict get $patch cells]
for {set round 0} {$round < 2} {incr round} {
  foreach cell $new_cells {
    set points {}
    dict for {pin name} [dict get $cell pins] {
      set net [pae::find Net $name]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        lappend points [pae::center [$iterm getInst]]
      }
      foreach other [concat $new_cells [dict get $patch flops]] {
        set other_name [dict get $other name]
        if {$other_name ne [dict get $cell name] && [dict exists $targets $other_name]
            && $name in [dict values [dict get $other pins]]} {
          lappend points [dict get $targets $other_name]
        }
      }
    }
    if {[llength $points] == 0} {
      lappend points $default_place
    }
    dict set targets [dict get $cell name] [pae::mean $points]
  }
}

# SPARE GATES
# A patch gate takes the nearest unused spare of its function within 30 um
# of its target, in place of a new cell. Drive and threshold voltage may
# differ from the patch's master.
proc pae::function {master_name} {
  regexp {^([A-Z]+[0-9]*?)x[0-9p]+f?_ASAP7} $master_name -> function
  return $function
}

set spares [dict create]
foreach inst [$pae::block getInsts] {
  if {[regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]]} {
    dict lappend spares [pae::function [[$inst getMaster] getName]] $inst
  }
}
# Spares and their tie nets are dont_touch, which forbids any change to
# their pins.
proc pae::release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $net setDoNotTouch 0
    }
  }
}

set reach [expr {30 * [$pae::block getDbUnitsPerMicron]}]
set reused {}

proc pae::create {master_name name target} {
  set master [$pae::db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 963 "No master $master_name for $name."
  }
  set inst [odb::dbInst_create $pae::block $master [pae::db_name $name]]
  $inst setLocation {*}$target
  $inst setPlacementStatus PLACED
  return $inst
}

proc pae::connect {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 962 "[[$inst getMaster] getName] has no pin $pin."
  }
  if {$name eq "" || $name eq "null"} {
    return
  }
  set net [pae::need Net $name]
  $iterm connect $net
  pae::touch $net
}

foreach cell $new_cells {
  set name [dict get $cell name]
  set master_name [dict get $cell master]
  set target [dict get $targets $name]
  set function [pae::function $master_name]
  set chosen NULL
  if {[dict exists $spares $function]} {
    set best $reach
    foreach spare [dict get $spares $function] {
      set distance [pae::distance [pae::center $spare] $target]
      if {$distance <= $best} {
        set best $distance
        set chosen $spare
      }
    }
  }
  if {$chosen ne "NULL"} {
    dict set spares $function [lsearch -all -inline -not -exact [dict get $spares $function] $chosen]
    pae::release $chosen
    foreach iterm [$chosen getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        pae::touch [$iterm getNet]
        $iterm disconnect
      }
    }
    lappend reused "[$chosen getName] $name"
    $chosen rename [pae::db_name $name]
    set inst $chosen
  } else {
    set inst [pae::create $master_name $name $target]
  }
  dict for {pin net} [dict get $cell pins] {
    pae::connect $inst $pin $net
  }
}

# REWIRING
foreach change [dict get $patch rewire] {
  set inst [pae::need Inst [dict get $change inst]]
  set iterm [$inst findITerm [dict get $change pin]]
  set from [pae::need Net [dict get $change from]]
  if {$iterm eq "NULL" || [$iterm getNet] ne $from} {
    utl::error FLW 964 "[dict get $change inst]/[dict get $change pin] is not on [dict get $change from]."
  }
  pae::release $inst
  pae::touch $from
  $iterm disconnect
  pae::connect $inst [dict get $change pin] [dict get $change to]
}

# SWEEP
foreach name [dict get $patch removed] {
  set inst [pae::need Inst $name]
  pae::release $inst
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched_nets [$net getName]
      odb::dbNet_destroy $net
    } else {
      pae::touch $net
    }
  }
}

# Ties whose spares are all taken go as well.
foreach inst [$pae::block getInsts] {
  if {![regexp {^spare_tie_[0-9]+$} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm L] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    pae::release $inst
    odb::dbInst_destroy $inst
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
  }
}

# The spares left over keep their tie nets dont_touch.
foreach net [$pae::block getNets] {
  if {[regexp {^spare_low_[0-9]+$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# CLOCK BRANCHES
# A branch is every net below a clock port or a clock gate's output, through
# buffers and inverters, down to the next gate. Its leaves are the nets that
# already clock scan flops with an even number of inversions.
proc pae::is_tree_cell {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc pae::is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc pae::branch_leaves {root} {
  set leaves {}
  set queue [list [list $root 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net parity
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set clocks_flops 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[pae::is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        set clocks_flops 1
      } elseif {[pae::is_tree_cell $inst]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          set inverts [string match INV* [[$inst getMaster] getName]]
          lappend queue [list $output [expr {$parity ^ $inverts}]]
        }
      }
    }
    if {$clocks_flops && $parity == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Every net under a clock port, gates included, for the clock domain of a
# chain.
proc pae::domain_nets {port} {
  set nets [dict create]
  set queue [list [[$pae::block findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ([pae::is_tree_cell $inst] || [string match ICG* [[$inst getMaster] getName]])
          && [[$iterm getMTerm] getName] ne "ENA" && [[$iterm getMTerm] getName] ne "SE"} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $nets
}

set domains [dict create]
foreach port {core_clk fab_clk} {
  dict set domains $port [pae::domain_nets $port]
}

proc pae::branch_root {flop} {
  set driver [dict get $flop clock_driver]
  if {$driver ne "" && $driver ne "null"} {
    set gate [pae::find Inst $driver]
    if {$gate ne "NULL"} {
      return [[$gate findITerm GCLK] getNet]
    }
    set port [$pae::block findBTerm $driver]
    if {$port ne "NULL"} {
      return [$port getNet]
    }
    utl::error FLW 965 "Clock driver $driver of [dict get $flop name] is neither a gate nor a port."
  }
  set clock [dict get $flop pins CLK]
  if {$clock eq "" || $clock eq "null"} {
    utl::error FLW 966 "[dict get $flop name] has no clock driver and no clock net."
  }
  return [pae::need Net $clock]
}

# SCAN CHAINS
set chain_file [open $::env(PAE_ECO_START_CHAINS)]
gets $chain_file header
set chains [dict create]
while {[gets $chain_file line] >= 0} {
  lassign [split $line] chain clock position name
  dict lappend chains $chain $name
  dict set chain_clocks $chain $clock
}
close $chain_file
set chain_of [dict create]
dict for {chain names} $chains {
  foreach name $names {
    dict set chain_of $name $chain
  }
}

proc pae::chain_lengths {} {
  set lengths {}
  dict for {chain names} $::chains {
    if {[dict get $::chain_clocks $chain] eq "core_clk"} {
      lappend lengths [llength $names]
    }
  }
  return $lengths
}

# A flop may go in ahead of any chain member but the second stage of a
# synchronizer, whose first stage must feed it alone.
proc pae::may_precede {name} {
  set chain [dict get $::chain_of $name]
  set names [dict get $::chains $chain]
  set position [lsearch -exact $names $name]
  if {$position == 0} {
    return 1
  }
  return [expr {![regexp {\.first\$_DFF} [lindex $names [expr {$position - 1}]]]}]
}

# NEW FLOPS
set se_net NULL
foreach flop [dict get $patch flops] {
  set name [dict get $flop name]
  set target [dict get $targets $name]
  set master_name [dict get $flop master]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    utl::error FLW 967 "$name is $master_name, which has no scan twin with QN."
  }
  set inst [pae::create "SDFHx${drive}_ASAP7_75t_$vt" $name $target]
  foreach pin {D QN} {
    pae::connect $inst $pin [dict get $flop pins $pin]
  }
  if {[[$inst findITerm QN] getNet] eq "NULL"} {
    set net [odb::dbNet_create $pae::block "[pae::db_name $name]_scan"]
    [$inst findITerm QN] connect $net
  }

  # Nearest leaf of the flop's own branch
  set root [pae::branch_root $flop]
  set best_leaf NULL
  set best_distance {}
  foreach leaf [pae::branch_leaves $root] {
    foreach iterm [$leaf getITerms] {
      set other [$iterm getInst]
      if {![pae::is_scan_flop $other] || ![dict exists $chain_of [$other getName]]} {
        continue
      }
      set distance [pae::distance [pae::center $other] $target]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set best_leaf $leaf
      }
    }
  }
  if {$best_leaf eq "NULL"} {
    utl::error FLW 969 "The branch of [$root getName] has no leaf that clocks a chained scan flop."
  }
  [$inst findITerm CLK] connect $best_leaf
  pae::touch $best_leaf

  # Chain of the nearest flop on that leaf, balanced within 10%
  set candidates {}
  foreach iterm [$best_leaf getITerms] {
    set other [$iterm getInst]
    if {[pae::is_scan_flop $other] && [dict exists $chain_of [$other getName]] && [pae::may_precede [$other getName]]} {
      lappend candidates [list [pae::distance [pae::center $other] $target] $other]
    }
  }
  set next NULL
  foreach candidate [lsort -integer -index 0 $candidates] {
    set other [lindex $candidate 1]
    set chain [dict get $chain_of [$other getName]]
    set lengths [pae::chain_lengths]
    if {[dict get $chain_clocks $chain] eq "core_clk"} {
      set longest [expr {max([tcl::mathfunc::max {*}$lengths], [llength [dict get $chains $chain]] + 1)}]
      if {$longest > 1.1 * [tcl::mathfunc::min {*}$lengths]} {
        continue
      }
    }
    set next $other
    break
  }
  if {$next eq "NULL"} {
    utl::error FLW 970 "No chain on [$best_leaf getName] can take $name."
  }
  set next_name [$next getName]
  set chain [dict get $chain_of $next_name]
  set domain [dict get $chain_clocks $chain]
  if {![dict exists $domains $domain [$best_leaf getName]]} {
    utl::error FLW 971 "Leaf [$best_leaf getName] is not under $domain, the clock of chain $chain."
  }
  set scan_in [[$next findITerm SI] getNet]
  pae::touch $scan_in
  [$inst findITerm SI] connect $scan_in
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  pae::touch [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  pae::touch [[$next findITerm SE] getNet]
  set names [dict get $chains $chain]
  set position [lsearch -exact $names $next_name]
  dict set chains $chain [linsert $names $position [$inst getName]]
  dict set chain_of [$inst getName] $chain
  utl::info FLW 972 "$name: clock [$best_leaf getName], chain $chain ahead of $next_name."
}

set lengths [pae::chain_lengths]
utl::info FLW 973 "core_clk chains hold [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops."
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "chain clock position instance"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    puts $chain_file "$chain [dict get $chain_clocks $chain] $position $name"
    incr position
  }
}
close $chain_file

# SUPPLIES
source $::env(PAE_FLOW)/supplies.tcl

# LEGALIZATION
# Only new and resized cells may move, so every other start cell is locked
# while the placer runs and gets its own status back afterwards.
proc pae::legalize {} {
  set locked {}
  foreach inst [$pae::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && [lindex [dict get $::start_cells $name] 0] eq [[$inst getMaster] getName]
        && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus [dict get $::start_status [$inst getName]]
  }
  check_placement -verbose
}
pae::legalize

# REPAIR
# The nets that the patch leaves alone, and start cells on none of its nets,
# are held with dont_touch, so repair buffers only the patch's nets and sizes
# only the cells on them. Their own flags are restored afterwards.
set free_insts [dict create]
dict for {name net} $touched_nets {
  if {![$net isSpecial]} {
    foreach iterm [$net getITerms] {
      dict set free_insts [[$iterm getInst] getName] 1
    }
  }
}
set held_insts {}
foreach inst [$pae::block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && ![dict exists $free_insts $name] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$pae::block getNets] {
  if {![dict exists $touched_nets [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_worst_slack -max
report_tns
# A revision may ask for a slew margin (percent, eco.mk): placement
# parasitics read the net into r26's u_regs.drop_held D pin at 293 ps, and
# the route gave 327.1 ps against 320 ps.
if {[info exists ::env(PAE_ECO_SLEW_MARGIN)] && $::env(PAE_ECO_SLEW_MARGIN) ne ""} {
  repair_design -verbose -slew_margin $::env(PAE_ECO_SLEW_MARGIN)
} else {
  repair_design -verbose
}

# Pin swaps, cloning and buffer removal change pins of held nets, which
# stops the session (ODB-0372), so timing repair sizes and buffers only.
set moves {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
repair_timing -setup {*}$moves -max_passes 10 -verbose
repair_timing -hold {*}$moves -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes 10 -verbose

# HOLD MARGIN OF THE NEW FLOPS
# The ECO route moves hold on the paths into the revision's new flops
# further than the tree stage's margin allows for: in ECO1's first build on
# the base of the mended registers (r48), u_fold.row_low[1] came out of the
# route at -17.2 ps and of the trim at -4.1 ps, about 27 ps below the
# edit's placement view. Each new flop's D pin below the revision's own
# margin (PAE_ECO_HOLD_MARGIN, ps, eco.mk) gets up to three RVT BUFx2
# beside it, while its setup slack stays above 60 ps. A margin for the
# whole design is no use here: at 30 ps the edit's repair found 26,172
# endpoints below it and spent the revision's cell limit on 91 buffers.
set new_flop_buffers 0
foreach flop [dict get $patch flops] {
  set name [pae::db_name [dict get $flop name]]
  set location [lmap coordinate [pae::center [pae::need Inst [dict get $flop name]]] {ord::dbu_to_microns $coordinate}]
  for {set added 0} {$added < 3} {incr added} {
    set pin [get_pins "$name/D"]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold eq "" || $setup eq "" || $hold >= $::env(PAE_ECO_HOLD_MARGIN) || $setup < 60} {
      break
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $location \
      -buffer_name eco_hold_$new_flop_buffers -net_name eco_hold_net_$new_flop_buffers
    incr new_flop_buffers
  }
  set pin [get_pins "$name/D"]
  utl::info FLW 976 [format "%s/D: %d hold buffers, hold %.1f ps, setup %.1f ps at the placement estimate." \
    [dict get $flop name] $added [get_property $pin slack_min] [get_property $pin slack_max]]
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# SLEW GUARD
# The ECO route gives every signal net new wires from its guides
# (flow/route_clear.tcl), so a net that no change touches can come out
# longer. Between the base of r37 and ECO1's second build of r39, the worst
# pin slew of the 2,464 nets above 150 ps at SS on both extractions moved by
# a median 0.05% and a 99th percentile of 12.9%, and net13888 (109 loads)
# rose 14.4%, from 280.4 to 320.8 ps, over the 320 ps limit. The start's
# nets above the limit less the guard margin (eco.mk) at SS or FF on its own
# extraction (flow/eco_slew_guard.tcl) are split here, the nearest to the
# limit first, as far as the revision's cell limit allows after the patch
# and a reserve for cells that legalization moves. The loads fall into two
# groups by place (two-means from the farthest and the nearest load), and a
# buffer drives the group that holds the farthest load, and every load
# whose hold slack on the start's extraction is below the guard's hold
# floor (eco.mk) or that is a scan input, since the split speeds up the
# loads left on the driver (eco.mk). The buffer stands halfway
# from the driver to that group's mean place, so that it also halves a long
# wire to one or two loads, which most of these nets are: at the group's
# own place it would only take the load's pin and leave the wire whole.
proc pae::pin_place {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [pae::center [$iterm getInst]]
  }
  return [list $x $y]
}

proc pae::far_loads {driver loads} {
  set origin [pae::pin_place $driver]
  set places [dict create]
  foreach pin $loads {
    dict set places $pin [pae::pin_place $pin]
  }
  set by_distance [lsort -integer -index 1 [lmap pin $loads {list $pin [pae::distance $origin [dict get $places $pin]]}]]
  set farthest [lindex $by_distance end 0]
  if {[llength $loads] < 2} {
    return [list $farthest]
  }
  set centres [list [dict get $places $farthest] [dict get $places [lindex $by_distance 0 0]]]
  for {set round 0} {$round < 20} {incr round} {
    set groups {{} {}}
    foreach pin $loads {
      set place [dict get $places $pin]
      set side [expr {[pae::distance $place [lindex $centres 0]] <= [pae::distance $place [lindex $centres 1]] ? 0 : 1}]
      lset groups $side [concat [lindex $groups $side] [list $pin]]
    }
    set next [lmap group $groups {
      if {[llength $group] == 0} { continue }
      pae::mean [lmap pin $group {dict get $places $pin}]
    }]
    if {[llength $next] < 2 || $next eq $centres} {
      break
    }
    set centres $next
  }
  foreach group $groups {
    if {$farthest in $group} {
      return $group
    }
  }
}

set guard_rows [dict create]
set guard_hold [dict create]
foreach file $::env(PAE_ECO_GUARD_FILES) {
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^load (\S+) (\S+) (untimed|-?[0-9.]+)$} $line -> name pin slack]} {
      if {$slack ne "untimed" && (![dict exists $guard_hold $pin] || [dict get $guard_hold $pin] > $slack)} {
        dict set guard_hold $pin $slack
      }
      continue
    }
    if {![regexp {^(\S+) ([0-9.]+) ([0-9.]+) (\S+)$} $line -> name slew limit pin]} {
      utl::error FLW 986 "Slew guard line not understood in [file tail $file]: $line"
    }
    set ratio [expr {$slew / $limit}]
    if {![dict exists $guard_rows $name] || [lindex [dict get $guard_rows $name] 0] < $ratio} {
      dict set guard_rows $name [list $ratio $slew [file tail $file]]
    }
  }
  close $channel
}
set added_now 0
foreach inst [$pae::block getInsts] {
  if {![pae::is_fill $inst] && ![dict exists $start_cells [$inst getName]]} {
    incr added_now
  }
}
set guard_budget [expr {$::env(PAE_ECO_CELL_LIMIT) - $::env(PAE_ECO_CELL_RESERVE) - $added_now}]
set guarded 0
set guard_splits {}
set guard_skipped [dict create]
foreach entry [lsort -real -decreasing -index 1 [lmap {name row} $guard_rows {list $name {*}$row}]] {
  lassign $entry name ratio slew source
  set reason ""
  set dbnet [$pae::block findNet $name]
  if {$dbnet eq "NULL"} {
    set dbnet [pae::find Net $name]
  }
  if {$dbnet eq "NULL"} {
    set reason "not in the patched database"
  } elseif {[dict exists $touched_nets [$dbnet getName]]} {
    set reason "a patch net, repaired above"
  } elseif {[$dbnet getSigType] ne "SIGNAL" || [$dbnet isSpecial]} {
    set reason "not a signal net"
  } elseif {[llength [$dbnet getBTerms]] > 0} {
    set reason "a port net"
  } elseif {$guarded >= $guard_budget} {
    set reason "over the cell budget"
  }
  set net [get_nets [$dbnet getName]]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {$reason eq "" && ([llength $drivers] != 1 || [llength $loads] == 0)} {
    set reason "[llength $drivers] drivers and [llength $loads] loads"
  }
  if {$reason ne ""} {
    dict set guard_skipped $name $reason
    utl::info FLW 987 [format "Slew guard: %s (%.1f ps, %s) left alone: %s." $name $slew $source $reason]
    continue
  }
  set group [pae::far_loads [lindex $drivers 0] $loads]
  set for_hold 0
  foreach pin $loads {
    set full [get_full_name $pin]
    if {$pin ni $group && ([get_property $pin lib_pin_name] eq "SI"
        || ([dict exists $guard_hold $full] && [dict get $guard_hold $full] < $::env(PAE_ECO_GUARD_HOLD)))} {
      lappend group $pin
      incr for_hold
    }
  }
  set place [pae::mean [list [pae::pin_place [lindex $drivers 0]] [pae::mean [lmap pin $group {pae::pin_place $pin}]]]]
  incr guarded
  lappend guard_splits [$dbnet getName] [get_full_name [lindex $group 0]]
  insert_buffer -buffer_cell $::env(PAE_ECO_GUARD_BUFFER) -net $net -load_pins $group \
    -location [lmap coordinate $place {ord::dbu_to_microns $coordinate}] \
    -buffer_name slew_guard -net_name slew_guard_net
  utl::info FLW 988 [format "Slew guard: %s (%.1f ps at %s, %d loads) split, %d loads (%d for hold) to a buffer at (%.1f, %.1f) um." \
    $name $slew $source [llength $loads] [llength $group] $for_hold \
    [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns [lindex $place 1]]]
}
utl::info FLW 989 "Slew guard: $guarded of [dict size $guard_rows] listed nets split;\
 $added_now cells added before it, a budget of $guard_budget."
# The worst load slew of each split net and of its buffer's net, on the
# placement estimate, which read 303 ps for a pin that routed at 327.8 ps
# (r39): a guide to the split, not its proof.
estimate_parasitics -placement
proc pae::worst_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
foreach {name first} $guard_splits {
  utl::info FLW 984 [format "Slew guard: %s now %.1f ps, its buffer's net %.1f ps at the placement estimate." \
    $name [pae::worst_load_slew [get_nets $name]] [pae::worst_load_slew [get_nets -of_objects [get_pins $first]]]]
}
source $::env(PAE_FLOW)/supplies.tcl
pae::legalize

# CHANGE COUNT
set counts [dict create added 0 removed 0 moved 0 resized 0]
set end_cells [dict create]
foreach inst [$pae::block getInsts] {
  if {[pae::is_fill $inst]} {
    continue
  }
  set name [$inst getName]
  dict set end_cells $name 1
  if {![dict exists $start_cells $name]} {
    dict incr counts added
    foreach iterm [$inst getITerms] {
      pae::touch [$iterm getNet]
    }
    continue
  }
  lassign [dict get $start_cells $name] master x y
  set moved [expr {[list $x $y] ne [$inst getLocation]}]
  set resized [expr {$master ne [[$inst getMaster] getName]}]
  if {$moved} {
    dict incr counts moved
  }
  if {$resized} {
    dict incr counts resized
  }
  if {$moved || $resized} {
    foreach iterm [$inst getITerms] {
      pae::touch [$iterm getNet]
    }
  }
}
foreach name [dict keys $start_cells] {
  if {![dict exists $end_cells $name]} {
    dict incr counts removed
  }
}

# WIRES OF CHANGED NETS
set cleared 0
dict for {name net} $touched_nets {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

report_worst_slack -max
report_worst_slack -min
foreach flop [dict get $patch flops] {
  set pin [get_pins "[pae::db_name [dict get $flop name]]/D"]
  report_checks -path_delay max -to $pin -format end
  report_checks -path_delay min -to $pin -format end
}
set report [open $::env(REPORTS_DIR)/eco_changes.txt w]
puts $report "figure count"
dict for {figure count} $counts {
  puts $report "cells_$figure $count"
}
puts $report "spares_reused [llength $reused]"
puts $report "nets_cleared $cleared"
close $report
foreach pair $reused {
  utl::info FLW 974 "Spare [lindex $pair 0] serves as [lindex $pair 1]."
}
utl::info FLW 975 "Cells added [dict get $counts added], removed [dict get $counts removed],\
 moved [dict get $counts moved], resized [dict get $counts resized]; [llength $reused] spares reused;\
 wires cleared on $cleared nets."

write_db $::env(RESULTS_DIR)/6_0_eco.odb
