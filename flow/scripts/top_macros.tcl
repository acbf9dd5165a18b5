set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

# lanes, west to east in index order
set lanes [instances_of ddc_lane]
if {[llength $lanes] != 4} {
    utl::error FLW 51 "expected four ddc_lane instances, found [llength $lanes]"
}
foreach lane $lanes {
    regexp {(\d+)$} $lane -> index
    set x [expr {$west_block + $index * ($lane_width + $lane_channel)}]
    place_macro -macro_name $lane -location [list $x $south_band] -orientation R0
}

# snapshot memories
# Each pair faces its pin edges across one channel for the write and read
# logic, so the left memory of a pair is mirrored (MY) and the right one is
# not. They sit on the core's lower edge so that no thin rows are left below.
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set axi_strip 10.0
set sram_channel 12.0
set sram_y $core_margin
set pair_width [expr {2 * $sram_width + $sram_channel}]
set sram_x [list \
    $axi_strip \
    [expr {$axi_strip + $sram_width + $sram_channel}] \
    [expr {$axi_strip + $pair_width}] \
    [expr {$axi_strip + $pair_width + $sram_width + $sram_channel}]]
set srams [instances_of fakeram_256x128]
if {[llength $srams] != 4} {
    utl::error FLW 52 "expected four fakeram_256x128 instances, found [llength $srams]"
}
foreach sram $srams x $sram_x orientation {MY R0 MY R0} {
    place_macro -macro_name $sram -location [list $x $sram_y] -orientation $orientation
}

# fixed, with a placement halo
set halo [expr {round($macro_halo * $dbu)}]
foreach name [concat $lanes $srams] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
}
