# SCAN INPUT HOLD
# The functional SDC holds the scan inputs at 0, which leaves their hold into
# the first flop of each chain to shift mode, where the tree put it 100 ps
# short. Here they are timed again for hold alone, so that repair delays them.
# Their setup is judged in shift mode, against 10 ns.
unset_case_analysis [get_ports {scan_in[*]}]
set_false_path -setup -from [get_ports {scan_in[*]}]
