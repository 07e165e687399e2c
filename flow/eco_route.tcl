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

# WIRES
source $::env(PAE_FLOW)/route_clear.tcl
clear_signal_wires

# DETAILED ROUTING
source $::env(PAE_FLOW)/detail_route_args.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 {*}$detail_route_args
if {![design_is_routed]} {
  utl::error FLW 981 "Nets are left unrouted after the ECO."
}
set markers [llength [regexp -all -inline {violation type} [read [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt]]]]
utl::info FLW 982 "The router left $markers violations."

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
source $::env(PAE_FLOW)/supplies.tcl

write_db $::env(RESULTS_DIR)/6_0_eco_route.odb
