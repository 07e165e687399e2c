# Detailed routing runs in a session of its own, since with the extracted
# parasitics of both corners still loaded it outgrew the machine.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_1_route_repair.odb 5_route.sdc

# WIRES
source $::env(PAE_FLOW)/route_clear.tcl
clear_signal_wires

# DETAILED ROUTING
source $::env(PAE_FLOW)/detail_route_args.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_route_repair_drc.rpt -verbose 1 {*}$detail_route_args
check_antennas -report_file $::env(REPORTS_DIR)/5_4_route_repair_antennas.log
if {![design_is_routed]} {
  utl::error FLW 963 "Nets are left unrouted after the repair."
}
set report [open $::env(REPORTS_DIR)/5_4_route_repair_drc.rpt]
set markers [llength [regexp -all -inline {violation type} [read $report]]]
close $report
utl::info FLW 969 "The router left $markers violations."

filler_placement $::env(FILL_CELLS)
check_placement
source $::env(PAE_FLOW)/supplies.tcl
orfs_write_db $::env(RESULTS_DIR)/5_4_route_repair.odb
