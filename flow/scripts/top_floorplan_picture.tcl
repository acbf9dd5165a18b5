set build $::env(FLOW_DIR)
read_db $build/1_floorplan.odb
set block [ord::get_db_block]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# trunk corridors and the root buffer site
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    switch [[$box getTechLayer] getName] {
        M6 { set arms $box }
        M7 { set drop $box }
    }
}
if {![info exists arms] || ![info exists drop]} {
    utl::error FLW 160 "no clk_core corridors on M6 and M7 in $build/1_floorplan.odb"
}
set drop_x [microns [expr {([$drop xMin] + [$drop xMax]) / 2}]]
set trunk_y [microns [expr {([$arms yMin] + [$arms yMax]) / 2}]]
set root ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[microns [$box xMin]] < $drop_x && [microns [$box xMax]] > $drop_x
            && [microns [$box yMin]] < $trunk_y && [microns [$box yMax]] > $trunk_y} {
        set root $box
    }
}
if {$root eq ""} {
    utl::error FLW 161 "no root buffer site under the clk_core drop"
}

# lanes, their clk_core pins and the memories
set lanes {}
set sram_east 0.0
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        ddc_lane {
            set pin [[$inst findITerm clk_core] getBBox]
            lappend lanes [list [$inst getName] [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]] \
                [microns [$pin yMin]] [microns [[$inst getBBox] xMin]]]
        }
        fakeram_256x128 {
            set sram_east [expr {max($sram_east, [microns [[$inst getBBox] xMax]])}]
        }
    }
}
set lanes [lsort -real -index 1 $lanes]
if {[llength $lanes] != 4} {
    utl::error FLW 162 "[llength $lanes] lanes in $build/1_floorplan.odb"
}

# The clock stage puts each lane's tap under the lane's clk_core pin and
# the west tap halfway between the memories and lane 0.
set west_edge [lindex $lanes 0 3]
set west_tap_x [expr {($sram_east + $west_edge) / 2}]

gui::add_ruler $drop_x [microns [$drop yMax]] $drop_x $trunk_y "clk_core M7 drop" trunk_drop
gui::add_ruler [microns [$arms xMin]] $trunk_y $drop_x $trunk_y "M6 west arm" trunk_west
gui::add_ruler $drop_x $trunk_y [microns [$arms xMax]] $trunk_y "M6 east arm" trunk_east

# root, taps and regional gates
set size 14
set below [expr {$trunk_y - 2.0}]
set root_x [microns [expr {([$root xMin] + [$root xMax]) / 2}]]
add_label -position [list $root_x $trunk_y] -anchor center -color yellow -size $size "\u25a0"
add_label -position [list [expr {$root_x - 2.0}] $below] -anchor "top right" -color yellow -size $size "root buffer"
foreach lane $lanes {
    lassign $lane name pin_x pin_y
    add_label -position [list $pin_x $trunk_y] -anchor center -color yellow -size $size "\u25b2"
    add_label -position [list [expr {$pin_x - 2.0}] $below] -anchor "top left" -color yellow -size $size "tap $name"
    add_label -position [list [expr {$pin_x + 2.0}] [expr {$pin_y + 8.0}]] -anchor "bottom left" -color white \
        -size $size "datapath gate"
    add_label -position [list [expr {$pin_x + 2.0}] [expr {$pin_y + 1.5}]] -anchor "bottom left" -color white \
        -size $size "accumulator gate"
}
add_label -position [list $west_tap_x $trunk_y] -anchor center -color yellow -size $size "\u25b2"
add_label -position [list [expr {$west_tap_x - 2.0}] $below] -anchor "top left" -color yellow -size $size "west tap"
set line 0
foreach text {snapshot decimator estimator "top gates"} {
    add_label -position [list $west_tap_x [expr {40.0 + 6.0 * $line}]] -anchor "bottom center" \
        -color white -size $size $text
    incr line
}
add_label -position [list 2.0 -3.0] -anchor "top left" -color white -size $size \
    "The clock stage also puts a copy of a top gate at a lane's tap when that lane's region holds 64 or more of the gate's registers."

# macros and labels, without taps or pin names
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Shape Types/Pin Names" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set die [$block getDieArea]
set picture $::env(PICTURE_FILE)
file mkdir [file dirname $picture]
save_image -area [list 0 -12.0 [microns [$die xMax]] [microns [$die yMax]]] -resolution 0.32 $picture
