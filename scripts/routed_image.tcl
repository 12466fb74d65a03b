# Picture of the routed layout: macros, signal wiring on met1 to met4 and the clock nets.
# The met5 power straps and the rails would cover everything at this scale, so supply nets are hidden.

read_db $::env(IMAGE_DB)

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
# Fill and tap cells carry no information at this scale.
gui::set_display_controls "Instances/Physical/*" visible false

# One pixel is 4 um, so the block is about 800 pixels wide.
save_image -area $area -resolution 4.0 $::env(IMAGE)
