# Layout picture of the partition (PORT_IMAGE_DB, the placed database by default): SRAMs, cells,
# blockages and pins, without the grid, and with the signal wires where the database has them

read_db [expr {[info exists ::env(PORT_IMAGE_DB)] ? $::env(PORT_IMAGE_DB) : "$::env(PORT_BUILD)/8_detail_place.odb"}]
set die [[ord::get_db_block] getDieArea]

gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Shape Types/Routing/*" visible [info exists ::env(PORT_IMAGE_DB)]
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

save_image -width 800 -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] $::env(PORT_IMAGE)
