read_db $::env(PAE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $scale}] [expr {double([$die yMax]) / $scale}]]

# Signal routing over the cells. The supply mesh would hide it.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width 1400 $::env(PAE_IMAGE)
exit
