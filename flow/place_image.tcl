read_db $::env(PAE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]

# Flat synthesis names only the flops after their unit, so the colours mark
# where each unit's registers sit. Power and ground are hidden.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
set group 0
foreach pattern {u_ingest.* u_hash.* u_fold.* g_bank* u_regs.* g_lane* u_output.* spare_*} {
  gui::select Inst $pattern "" "" true $group
  incr group
}
gui::clear_selections
save_image -area $area -width 1400 $::env(PAE_IMAGE)

gui::clear_highlights -1
save_image -area $area -width 1400 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $::env(PAE_CONGESTION_IMAGE)
exit
