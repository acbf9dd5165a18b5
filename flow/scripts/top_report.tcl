# Top utilisation counts its own cells and the memories over the core
# outside the lanes.
set lane_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    switch [$master getName] {
        ddc_lane { set lane_area [expr {$lane_area + $area}] }
        fakeram_256x128 { set sram_area [expr {$sram_area + $area}] }
    }
}
set own_area [expr {$core_area - $lane_area}]
set top_figures [list \
    top_own_area_um2 [format %.1f $own_area] \
    sram_area_um2 [format %.1f $sram_area] \
    top_utilisation_pct [format %.1f [expr {100.0 * ($cell_area + $tap_area + $sram_area) / $own_area}]]]
set summary [open $build/reports/$stage.txt a]
foreach {key value} $top_figures {
    puts $summary [format "%-20s %s" $key $value]
    utl::info FLW 54 [format "%-20s %s" $key $value]
}
close $summary
