set build $::env(FLOW_DIR)
set stage $::env(FLOW_STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]

proc centre {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# clk_core trunk, from the pin to the root and along the arms
set pin_box [[$block findBTerm clk_core] getBBox]
lassign [centre clk_core_root_buffer] root_x root_y
lassign [centre clk_core_arm_west_buffer] west_x
lassign [centre clk_core_arm_east_buffer] east_x
gui::add_ruler $root_x [ord::dbu_to_microns [$pin_box yMax]] $root_x $root_y "clk_core M7" trunk_drop
gui::add_ruler $west_x $root_y $root_x $root_y "clk_core M6 west" trunk_west
gui::add_ruler $root_x $root_y $east_x $root_y "clk_core M6 east" trunk_east

# routed signal and clock nets over the cells, supplies hidden
foreach kind {Power Ground} {
    gui::set_display_controls "Nets/$kind" visible false
}
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set die [$block getDieArea]
file mkdir $build/reports
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -resolution 0.2 $build/reports/$stage.png
