# Layout picture of the placed block: macros and placement density, without the supply grid
read_db $::env(OUT)/4_place.odb

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_heatmap Placement GridX 60
gui::set_heatmap Placement GridY 60
gui::set_display_controls "Heat Maps/Placement Density" visible true

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 480 $::env(IMAGE)
exit
