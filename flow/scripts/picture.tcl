set build $::env(FLOW_DIR)
read_db $build/3_place.odb

# cells, M5 straps and pins, without the rails and signal wires
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M2" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# save_image needs an area when it runs without a window
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -resolution 0.07 $build/reports/3_place.png
