# Picture of the placed layout: macros, pins and the cells' placement density

read_db $::env(FLOW_DIR)/3_place.odb

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Single cells are below a pixel at this scale, so their density is shown as a heat map.
gui::set_display_controls "Heat Maps/Placement Density" visible true

# One pixel is 4 um, so the block is about 750 pixels wide.
save_image -area $area -resolution 4.0 $::env(IMAGE)
