source $::env(SCRIPTS_DIR)/load.tcl

# PATCHED DATABASE
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_eco.odb
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  utl::error FLW 980 "6_0_eco.odb holds no global routes."
}

# The router may find a pin of a net that kept its old wires without an
# access point (DRT-1231). Nets named in PAE_ECO_CLEAR_NETS lose their wires
# here and are routed again from their guides.
foreach name [split [string trim $::env(PAE_ECO_CLEAR_NETS)]] {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 983 "No net $name to clear."
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 984 "Cleared the wires of $name."
}

# DETAILED ROUTING
# Only the nets that lost their wires are routed again, from the guides of
# the incremental global route. The arguments are the flow's own.
set arguments {}
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 {*}$arguments
if {![design_is_routed]} {
  utl::error FLW 981 "Nets are left unrouted after the ECO."
}
set markers [llength [regexp -all -inline {violation type} [read [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt]]]]
utl::info FLW 982 "The router left $markers violations."

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
source $::env(PAE_FLOW)/supplies.tcl

write_db $::env(RESULTS_DIR)/6_1_fill.odb
