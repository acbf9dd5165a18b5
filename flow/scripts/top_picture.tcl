set build $::env(FLOW_DIR)
set stage $::env(FLOW_STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]

# clk_core trunk, drawn over its corridors
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    switch [[$box getTechLayer] getName] {
        M6 { set arms $box }
        M7 { set drop $box }
    }
}
set drop_x [ord::dbu_to_microns [expr {([$drop xMin] + [$drop xMax]) / 2}]]
set trunk_y [ord::dbu_to_microns [expr {([$arms yMin] + [$arms yMax]) / 2}]]
gui::add_ruler $drop_x [ord::dbu_to_microns [$drop yMax]] $drop_x $trunk_y "clk_core M7" trunk_drop
gui::add_ruler [ord::dbu_to_microns [$arms xMin]] $trunk_y $drop_x $trunk_y "clk_core M6 west" trunk_west
gui::add_ruler $drop_x $trunk_y [ord::dbu_to_microns [$arms xMax]] $trunk_y "clk_core M6 east" trunk_east

# cells, macros and corridors, without wires or straps
gui::set_display_controls "Blockages/*" visible true
foreach kind {Signal Clock Power Ground} {
    gui::set_display_controls "Nets/$kind" visible false
}
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set die [$block getDieArea]
set resolution 0.2
set picture $build/reports/$stage.png
if {[info exists ::env(PICTURE_FILE)]} {
    set resolution $::env(PICTURE_RESOLUTION)
    set picture $::env(PICTURE_FILE)
}
file mkdir [file dirname $picture]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -resolution $resolution $picture
