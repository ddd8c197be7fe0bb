read_db [file join $::env(BUILD) agu_top place.odb]

# cells, blocks and signal routing layers, without the supply mesh
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# An offscreen window has no visible area, so the die is named.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution 0.12 [file normalize [file join $::env(BUILD) agu_top place.png]]
