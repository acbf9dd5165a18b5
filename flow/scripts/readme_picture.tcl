# The README's small picture of the routed top: cells, memories, lanes and
# the clock nets, with the clk_core trunk marked; signal wires and supplies
# are left out, since at this scale they hide the cells. It reads the final
# database and feeds no stage.
set build $::env(FLOW_DIR)
read_db $build/final.odb
set block [ord::get_db_block]

proc centre {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set pin_box [[$block findBTerm clk_core] getBBox]
lassign [centre clk_core_root_buffer] root_x root_y
lassign [centre clk_core_arm_west_buffer] west_x
lassign [centre clk_core_arm_east_buffer] east_x
gui::add_ruler $root_x [ord::dbu_to_microns [$pin_box yMax]] $root_x $root_y "" trunk_drop
gui::add_ruler $west_x $root_y $root_x $root_y "" trunk_west
gui::add_ruler $root_x $root_y $east_x $root_y "" trunk_east

foreach kind {Signal Power Ground} {
    gui::set_display_controls "Nets/$kind" visible false
}
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set die [$block getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
