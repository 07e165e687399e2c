# Repair buffers and spare gates join the supplies before legalization,
# because the connection rules of the grid stage do not carry over.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
