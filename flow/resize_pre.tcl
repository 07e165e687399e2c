source $::env(PAE_FLOW)/port_buffers.tcl

# Functional mode holds scan_en low by case analysis, which also hides its
# fanout to every scan flop from repair_design. The case is lifted here so
# that the net gets a buffer tree for shift mode.
unset_case_analysis [get_ports scan_en]
