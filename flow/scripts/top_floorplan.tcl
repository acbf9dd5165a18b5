source flow/scripts/common.tcl
source flow/scripts/top_libs.tcl
set input $::env(FLOW_DIR)/synth.v
source flow/scripts/read_design.tcl

# outline
# The strip is as tall as the lane row with its south and north bands, and
# as long as the west block and the four lanes with their channels.
set lane_master [[ord::get_db] findMaster ddc_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
# The west block and the south band are 8.1 um (150 sites) and 1.35 um
# (5 rows) larger than in run top-9, whose 55.3% top utilisation after the
# clock tree stood over the 52% limit; the outline that the frozen cell area
# needs is derived in the specification (Outline at RTL freeze).
set west_block 143.1
set lane_channel 4.0
set south_band 25.35
set north_band 2.0
set macro_halo 1.0
set core_margin 1.08
set east_margin 1.0
set site_width 0.054
set row_height 0.27
set die_width [expr {$west_block + 4 * $lane_width + 3 * $lane_channel + $east_margin + $core_margin}]
set die_width [expr {ceil($die_width / $site_width - 0.01) * $site_width}]
set rows [expr {ceil(($south_band - $core_margin + $lane_height + $macro_halo + $north_band) / $row_height - 0.01)}]
set die_height [expr {2 * $core_margin + $rows * $row_height}]
utl::info FLW 55 [format "outline %.3f x %.3f um" $die_width $die_height]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(MAKE_TRACKS)

# tie cells, one for each load
# The new ties land at the origin, in the keep-out of the first memory, so
# they are left unplaced for the placer.
foreach tie_cell [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $tie_cell cell pin
    repair_tie_fanout [lindex [get_lib_pins */$cell/$pin] 0]
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus NONE
    }
}

source flow/scripts/top_macros.tcl
source flow/scripts/top_pins.tcl
source flow/scripts/top_scan_swap.tcl

# rows and taps
# Rows left in the 4 um lane channels would be too narrow for a tap pair,
# so rows under 5 um are removed and those channels stay empty.
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 5.0
source flow/scripts/taps.tcl

source flow/scripts/top_trunk.tcl

write_db $build/1_floorplan.odb

set stage 1_floorplan
source flow/scripts/report.tcl
source flow/scripts/top_report.tcl
