source $::env(PAE_FLOW)/route_repair_start.tcl

# Each net's pins, with the place and master of their cells. A net whose
# entry differs after repair loses its wires and is routed again.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  return [regexp -all -inline -line {^\S+(?=\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\))} [sta::redirect_string_end]]
}

proc report_repair {title} {
  set slews [llength [slew_violators]]
  utl::info FLW 960 "$title: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
    hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps, $slews pins over slew"
}

report_repair "Routed"

# REPAIR
set before [net_pins $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# CLOCK PINS
# Leaf nets are named clknet_leaf_N_BRANCH after the gate or root that they
# hang from, so a register can move to any leaf of its own branch. The gated
# trees of the bank read ports and fold merge rows have leaves on both sides
# of an SRAM, and on r18 a few of their registers sat across an SRAM from
# their leaf buffer (g_bank[0].u_port.rd_data[255], 73.7 ps of clock slew at
# SS) or on a leaf whose feed detours round an SRAM (port register
# u_fold.g_merge[0].word[182], 90.9 ps after the mean arrival). A register
# whose leaf wire is over 15 ps moves to the nearest leaf of its branch, and
# a port register more than 30 ps from the mean arrival of its clock moves
# to the leaf of its branch, within 60 um, whose output is nearest the mean.
# A port register takes only a leaf whose output lies within 30 ps of the
# mean: on r36 the nearest leaf of g_bank[1].u_port.rd_data[2], the end of
# chain 1, clocked it 69.3 ps after the mean at SS in sign-off, where the
# port registers must stay within 46.9 ps.
proc arrival {pin} {
  set time [sta::pin_property $pin arrival_max_rise]
  if {$time eq ""} {
    return 0
  }
  return $time
}

proc leaf_branch {name} {
  if {[regexp {^clknet_leaf_[0-9]+_(.*)$} $name -> branch]} {
    return $branch
  }
  return ""
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc move_clock_pin {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  utl::info FLW 971 "[[$iterm getInst] getName]/CLK moves from [$old getName] to [$net getName]."
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set leaves [dict create]
foreach net [$block getNets] {
  set branch [leaf_branch [$net getName]]
  if {$branch ne "" && [leaf_driver $net] ne "NULL"} {
    dict lappend leaves $branch $net
  }
}

set core_clock_pins [all_registers -clock core_clk -clock_pins]
set total 0.0
foreach pin $core_clock_pins {
  set total [expr {$total + [arrival $pin]}]
}
set mean_arrival [expr {$total / [llength $core_clock_pins]}]
utl::info FLW 972 "core_clk mean arrival [format %.1f $mean_arrival] ps over [llength $core_clock_pins] clock pins."

set port_registers [dict create]
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
               -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  if {[string match */* [get_full_name $pin]]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max \
               -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $end startpoint]
  if {[string match */* [get_full_name $pin]]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
utl::info FLW 973 "[dict size $port_registers] registers on port paths."

set moves {}
foreach pin $core_clock_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set branch [leaf_branch [$net getName]]
  if {![dict exists $leaves $branch] || [llength [dict get $leaves $branch]] < 2} {
    continue
  }
  set driver [leaf_driver $net]
  set place [[$iterm getInst] getLocation]
  set wire [expr {[arrival $pin] - [arrival [sta_pin $driver]]}]
  set skew [expr {[arrival $pin] - $mean_arrival}]
  set best NULL
  set port [dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]
  if {$wire > 15} {
    set best_distance [distance $place [[$driver getInst] getLocation]]
    foreach other [dict get $leaves $branch] {
      if {$port && abs([arrival [sta_pin [leaf_driver $other]]] + 3 - $mean_arrival) > 30} {
        continue
      }
      set other_distance [distance $place [[[leaf_driver $other] getInst] getLocation]]
      if {$other_distance < $best_distance - [ord::microns_to_dbu 5]} {
        set best $other
        set best_distance $other_distance
      }
    }
  } elseif {$port && abs($skew) > 30} {
    set best_skew [expr {abs($skew) - 10}]
    foreach other [dict get $leaves $branch] {
      set other_driver [leaf_driver $other]
      if {[distance $place [[$other_driver getInst] getLocation]] > [ord::microns_to_dbu 60]} {
        continue
      }
      set other_skew [expr {abs([arrival [sta_pin $other_driver]] + 3 - $mean_arrival)}]
      if {$other_skew < $best_skew} {
        set best $other
        set best_skew $other_skew
      }
    }
  }
  if {$best ne "NULL"} {
    lappend moves $iterm $best
  }
}
foreach {iterm net} $moves {
  move_clock_pin $iterm $net
}
report_repair "Clock pins moved"

set_dont_use $::env(DONT_USE_CELLS)
# test_mode is held by case analysis in both modes, and repair_design then
# leaves its port net alone: on r18 its port buffer drove nine loads at
# 729.6 ps of slew at SS. The case is lifted for repair_design only.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 5 -cap_margin 5 -verbose
source $::env(PAE_ROOT)/flow/flow.sdc
source $::env(PAE_FLOW)/global_route_pre.tcl
report_repair "After repair_design"

# repair_design leaves some long wires from weak drivers (BUFx2, INVx2 and
# scan flop outputs) across the bank rows over the limit. Each such net
# gets a BUFx12f beside its driver. A BUFx4 served on release 1.0's layout,
# but on r36 one drove 59 scan-enable pins of banks 0 and 1 and the fold's
# merge row at 274 ps, and sign-off read 339 ps at the farthest pin against
# the 320 ps limit.
# The nets are those with a pin above the limit less 15%, since this
# session's extraction reads low: on r45, g_bank[0].u_port.write_data[221]/D
# and the same pin of g_bank[1], on one net from a BUFx2, read 296.4 and
# 291.4 ps here and 335.1 and 328.0 ps in sign-off (13% higher), and were
# left as they were. A net that a buffer of this step drives, or whose only
# load is one, is not buffered again: its driver already sits beside it.
set slew_guard_margin 15
proc slew_guard_violators {margin} {
  sta::redirect_string_begin
  report_check_types -max_slew
  set worst [sta::redirect_string_end]
  if {![regexp -line {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+( \((VIOLATED|MET)\))?$} $worst -> limit]} {
    utl::error FLW 965 "No slew limit in the slew report: $worst"
  }
  set_max_transition [expr {$limit * (1.0 - $margin / 100.0)}] [current_design]
  set pins [slew_violators]
  set_max_transition $limit [current_design]
  return $pins
}

proc buffer_slew_nets {title margin} {
  set slew_nets [dict create]
  foreach pin [slew_guard_violators $margin] {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [string match slew_buffer* [get_full_name [get_cells -of_objects $driver]]]} {
      continue
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 1 && [string match slew_buffer* [get_full_name [get_cells -of_objects $loads]]]} {
      continue
    }
    dict set slew_nets [get_full_name $net] [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation]
  }
  dict for {name location} $slew_nets {
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $name] \
      -location [lmap coordinate $location {ord::dbu_to_microns $coordinate}] \
      -buffer_name slew_buffer -net_name slew_net
  }
  utl::info FLW 964 "$title: buffered [dict size $slew_nets] nets at their drivers."
}

buffer_slew_nets "After repair_design" $slew_guard_margin

# Hold is repaired to 2 ps, since the extracted view matches sign-off's
# on every net that is not routed again.
repair_timing -setup_margin 0 -hold_margin 2 -repair_tns 100 -verbose
report_repair "After repair_timing"

# repair_timing's buffers and resizes can lift other nets into the band
# above the limit less 15%. Those nets get the same buffer, and timing is
# repaired once more for what the buffers changed. The 4 pins over slew
# that this session reported on r45 after repair_timing were the outputs of
# two scan flops (SDFHx1) and the inputs of the buffers that this step had
# put beside them (329.5 and 321.6 ps here); sign-off passed both nets.
buffer_slew_nets "After repair_timing" $slew_guard_margin
repair_timing -setup_margin 0 -hold_margin 2 -repair_tns 100 -verbose
report_repair "After the second repair_timing"
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 5 -format end

# RES_READY PORT WINDOW
# res_ready's pin register must hold against an input delay of 0 at FF and
# meet setup against 690 ps at SS, with the clock derated by 5% late and
# early at both ends. The hold buffers that repair_timing chooses (RVT, about
# 2.4 times slower at SS than at FF once derated) leave no delay that meets
# both (r18: hold -10.3 ps, setup +4.8 ps). SLVT buffers slow down less
# between the corners (about 1.8 times), so the path from the port is
# rebuilt from them: every buffer on it is swapped to SLVT, SLVT buffers are
# added while hold is short and setup has room, and each buffer then takes
# the threshold flavour that best centres the window.
proc port_chain {port endpoint} {
  set chain {}
  set net [get_nets $port]
  while {1} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
      utl::error FLW 967 "The path from $port branches at [get_full_name $net]."
    }
    if {[get_full_name $loads] eq $endpoint} {
      return $chain
    }
    set cell [get_cells -of_objects $loads]
    lappend chain $cell
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
}

proc port_window {endpoint} {
  set pin [get_pins $endpoint]
  return [list [get_property $pin slack_min] [get_property $pin slack_max]]
}

proc add_delay {endpoint index} {
  set d_pin [get_pins $endpoint]
  set d_loc [[sta::sta_to_db_inst [get_cells -of_objects $d_pin]] getLocation]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $d_pin \
    -location [lmap coordinate $d_loc {ord::dbu_to_microns $coordinate}] \
    -buffer_name res_ready_delay_$index -net_name res_ready_delay_net_$index
}

proc flavour {master vt} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$vt" twin
  return $twin
}

set endpoint {u_output.ready_pin$_DFF_P_/D}
set window_margin 2.0
lassign [port_window $endpoint] hold setup
utl::info FLW 968 "res_ready window before: hold [format %.1f $hold] ps, setup [format %.1f $setup] ps."
foreach cell [port_chain res_ready $endpoint] {
  replace_cell $cell [flavour [get_property $cell ref_name] SL]
}
lassign [port_window $endpoint] hold setup
utl::info FLW 968 "res_ready window in SLVT: hold [format %.1f $hold] ps, setup [format %.1f $setup] ps."
set added 0
while {$hold < $window_margin && $added < 4} {
  set before_add [expr {min($hold, $setup)}]
  add_delay $endpoint $added
  lassign [port_window $endpoint] hold setup
  if {min($hold, $setup) <= $before_add} {
    remove_buffers res_ready_delay_$added
    lassign [port_window $endpoint] hold setup
    break
  }
  incr added
  utl::info FLW 968 "res_ready window with $added added: hold [format %.1f $hold] ps, setup [format %.1f $setup] ps."
}
for {set pass 0} {$pass < 2} {incr pass} {
  foreach cell [port_chain res_ready $endpoint] {
    set best [get_property $cell ref_name]
    set best_score [expr {min($hold, $setup)}]
    foreach vt {SL L R} {
      set twin [flavour $best $vt]
      if {$twin eq [get_property $cell ref_name]} {
        continue
      }
      set current [get_property $cell ref_name]
      replace_cell $cell $twin
      lassign [port_window $endpoint] h s
      if {min($h, $s) > $best_score} {
        set best $twin
        set best_score [expr {min($h, $s)}]
      } else {
        replace_cell $cell $current
      }
    }
    lassign [port_window $endpoint] hold setup
  }
}
utl::info FLW 968 "res_ready window after: hold [format %.1f $hold] ps, setup [format %.1f $setup] ps,\
  chain [lmap cell [port_chain res_ready $endpoint] {get_property $cell ref_name}]."

# SHIFT MODE
# The SI pins of chain neighbours and the scan inputs are timed only in
# shift mode, and their hold is repaired here, on the extracted view. Hold
# is left out on every other register input: functional mode has repaired
# those paths as far as their setup allowed, and against the 10 ns shift
# clock the repair would delay them past it (res_valid on r10). scan_en is
# left out too: the delay at the root of its tree serves every SE pin, and
# a shortfall there must show in sign-off rather than end in a buffer at
# each pin.
source $::env(PAE_ROOT)/constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]
set functional_ends {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ne "SI"} {
    lappend functional_ends $pin
  }
}
set_false_path -hold -to $functional_ends
set_false_path -hold -from [get_ports scan_en]
report_repair "Shift mode"
repair_timing -hold -hold_margin 2 -verbose
report_repair "Shift mode after repair_timing"
unset_path_exceptions -hold -to $functional_ends
unset_path_exceptions -hold -from [get_ports scan_en]
source $::env(PAE_ROOT)/flow/flow.sdc
source $::env(PAE_FLOW)/global_route_pre.tcl
report_repair "Functional mode again"

# RES_READY PIN REGISTER LEAF
# The pin register may also take another leaf of its branch, which moves
# its clock a few ps against the window, kept within 40 ps of the mean
# arrival. The search comes last, since the resizer cannot estimate the
# leaf nets once their pins have moved (GRT-0703).
proc try_leaves {endpoint mean_arrival} {
  upvar leaves leaves
  set clock_iterm [sta::sta_to_db_pin [get_pins [string map {/D /CLK} $endpoint]]]
  set home [$clock_iterm getNet]
  set place [[$clock_iterm getInst] getLocation]
  lassign [port_window $endpoint] hold setup
  set best $home
  set best_score [expr {min($hold, $setup)}]
  set branch [leaf_branch [$home getName]]
  if {![dict exists $leaves $branch]} {
    return [list $home $home $best_score]
  }
  foreach other [dict get $leaves $branch] {
    if {$other eq $home
        || [distance $place [[[leaf_driver $other] getInst] getLocation]] > [ord::microns_to_dbu 40]} {
      continue
    }
    $clock_iterm disconnect
    $clock_iterm connect $other
    lassign [port_window $endpoint] h s
    set skew [expr {[arrival [sta_pin $clock_iterm]] - $mean_arrival}]
    if {abs($skew) < 40 && min($h, $s) > $best_score} {
      set best $other
      set best_score [expr {min($h, $s)}]
    }
  }
  $clock_iterm disconnect
  $clock_iterm connect $best
  return [list $home $best $best_score]
}

lassign [try_leaves $endpoint $mean_arrival] home leaf score
if {$leaf ne $home} {
  utl::info FLW 971 "u_output.ready_pin/CLK moves from [$home getName] to [$leaf getName]."
}
lassign [port_window $endpoint] hold setup
utl::info FLW 968 "res_ready window on its leaf: hold [format %.1f $hold] ps, setup [format %.1f $setup] ps."
report_repair "After the leaf search"

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 961 "Repair added $added cells and resized $resized."
source $::env(PAE_FLOW)/supplies.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTING
set after [net_pins $block]
set rerouted 0
dict for {name entry} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $entry} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 962 "$rerouted nets are routed again."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt

orfs_write_db $::env(RESULTS_DIR)/5_4_1_route_repair.odb
