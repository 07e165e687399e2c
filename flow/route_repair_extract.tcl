# EXTRACTION FOR THE REPAIR STAGE
# The routed database is extracted in a session of its own that saves no
# database: extract_parasitics orders the wires of every net again, and a
# database written after it gave the detailed router of run r18 a broken
# connection on most nets (13,534 "checkConnectivity break" lines, then 3.4
# million violations in its first pass). The repair session reads the SPEF
# written here into an untouched copy of 5_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_route_repair.spef
