# Every cell joins the supplies. Sourced before each legalization and after
# each stage that adds cells (tree, repair, antenna diodes, fill), because the
# connection rules of the grid stage do not carry over between stages.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
