# GLOBAL AND DETAILED ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PAE_FLOW)/global_route_pre.tcl

# Every stage that adds cells joins them to the supplies before it saves.
export POST_GLOBAL_ROUTE_TCL = $(PAE_FLOW)/supplies.tcl
export POST_DETAIL_ROUTE_TCL = $(PAE_FLOW)/supplies.tcl
export POST_FILLCELL_TCL = $(PAE_FLOW)/supplies.tcl

# FINAL REPORT
# The grid's M8 straps need a resistance for the flow's drop analysis.
export PRE_FINAL_REPORT_TCL = $(PAE_FLOW)/final_report_pre.tcl
