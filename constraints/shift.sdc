# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]

# MODE
# Shift mode holds only test_mode high. The scan enable stays free, so both the shift and the capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] pae_slice.sdc]
