# CLOCKS
create_clock -name core_clk -period 937.5 [get_ports core_clk]
create_clock -name fab_clk -period 1250 [get_ports fab_clk]

# MODE
# Functional mode ties the test controls low, so scan shift and the reset bypass are timed only in shift mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan inputs feed only scan-in pins, which scan_en deselects here. Held at 0, they are not timed into the first
# flop of each chain against the functional period. Shift mode times them.
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join [file dirname [info script]] pae_slice.sdc]
