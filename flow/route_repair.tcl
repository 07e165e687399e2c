source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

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

# EXTRACTED PARASITICS
# One extraction serves both corners. Each corner reads the SPEF by name,
# since a single read leaves the fast corner's hold a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_route_repair.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# CONSTRAINTS
# The SDC is read again, so that port delays follow the routed tree. The
# scan inputs keep the hold check that global routing gave them.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(PAE_ROOT)/flow/flow.sdc
source $::env(PAE_FLOW)/global_route_pre.tcl
report_repair "Routed"

# REPAIR
set before [net_pins $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 5 -cap_margin 5 -verbose
report_repair "After repair_design"

# repair_design leaves some long wires from weak drivers (BUFx2, INVx2 and
# scan flop outputs) across the bank rows over the limit. Each such net
# gets a BUFx4 beside its driver.
set slew_nets [dict create]
foreach pin [slew_violators] {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    dict set slew_nets [get_full_name $net] [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation]
  }
}
dict for {name location} $slew_nets {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $name] \
    -location [lmap coordinate $location {ord::dbu_to_microns $coordinate}] \
    -buffer_name slew_buffer -net_name slew_net
}
utl::info FLW 964 "Buffered [dict size $slew_nets] nets at their drivers."

# Hold is repaired to 2 ps, since the extracted view matches sign-off's
# on every net that is not routed again.
repair_timing -setup_margin 0 -hold_margin 2 -repair_tns 100 -verbose
report_repair "After repair_timing"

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
