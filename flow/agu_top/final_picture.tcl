read_db [file join $::env(BUILD) agu_top 6_final.odb]

# cells and signal wires, without the supply straps and the fill
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# an offscreen window has no visible area, so the die is named
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution 0.6 [file normalize [file join $::env(BUILD) agu_top final.png]]
