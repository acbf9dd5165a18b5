set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The corridors are routing obstructions until the clock stage, which removes
# them and routes clk_core there at three times the minimum width and twice
# the spacing. Each is wide enough for clk_cfg beside clk_core.
set corridor 0.64
set pin_box [[$block findBTerm clk_core] getBBox]
set drop_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set trunk_y [expr {round($south_band / 2 * $dbu)}]
set half [expr {round($corridor / 2 * $dbu)}]
set core [$block getCoreArea]

# drop on M7 from the pin to the south band
odb::dbObstruction_create $block [$tech findLayer M7] \
    [expr {$drop_x - $half}] [expr {$trunk_y - $half}] [expr {$drop_x + $half}] [$pin_box yMax]

# east and west arms on M6 along the south band
odb::dbObstruction_create $block [$tech findLayer M6] \
    [$core xMin] [expr {$trunk_y - $half}] [$core xMax] [expr {$trunk_y + $half}]

# root buffer site
set root_width [expr {round(4.0 * $dbu)}]
set root_height [expr {round(1.62 * $dbu)}]
odb::dbBlockage_create $block \
    [expr {$drop_x - $root_width / 2}] [expr {$trunk_y - $root_height / 2}] \
    [expr {$drop_x + $root_width / 2}] [expr {$trunk_y + $root_height / 2}]
# Taps under the root buffer's site would sit in a blockage, where the
# placement check finds them outside the rows, so they move to the first
# free site east of it.
set blockage_x0 [expr {$drop_x - $root_width / 2}]
set blockage_x1 [expr {$drop_x + $root_width / 2}]
set blockage_y0 [expr {$trunk_y - $root_height / 2}]
set blockage_y1 [expr {$trunk_y + $root_height / 2}]
foreach inst [$block getInsts] {
    if {![string match TAP_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $blockage_x0 || [$box xMin] >= $blockage_x1 \
            || [$box yMax] <= $blockage_y0 || [$box yMin] >= $blockage_y1} continue
    $inst setPlacementStatus PLACED
    place_fixed $inst [expr {[ord::dbu_to_microns $blockage_x1] + 0.054}] [ord::dbu_to_microns [$box yMin]]
    $inst setPlacementStatus LOCKED
    utl::info FLW 132 "[$inst getName] moved east of the root buffer's site"
}
utl::info FLW 53 "clk_core trunk: drop at x = [ord::dbu_to_microns $drop_x] um, arms at y = [ord::dbu_to_microns $trunk_y] um"
