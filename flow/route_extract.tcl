# EXTRACTION OF A ROUTED DATABASE
# Extraction runs in a session of its own that saves no database:
# extract_parasitics orders the wires of every net again, and a database
# written after it gave the detailed router of run r18 a broken connection on
# most nets (13,534 "checkConnectivity break" lines, then 3.4 million
# violations in its first pass). The sessions that follow read the SPEF
# written here into an untouched copy of the database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PAE_EXTRACT_ODB) $::env(PAE_EXTRACT_SDC)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(PAE_EXTRACT_SPEF)
