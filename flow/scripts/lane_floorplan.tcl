source flow/scripts/common.tcl
set input $::env(FLOW_DIR)/synth.v
source flow/scripts/read_design.tcl

# outline
# The core holds the synthesised cell area with 20% growth for scan, repair
# and the clock tree at 54%, in the 104:66 shape of the lane's region:
# 4,140 um2 x 1.2 / 0.54 = 9,200 um2, a core of 2,230 sites by 283 rows.
set die_width 122.58
set die_height 78.57
set core_margin 1.08
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(MAKE_TRACKS)

# tie cells, one for each load
foreach tie_cell [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $tie_cell cell pin
    repair_tie_fanout [lindex [get_lib_pins */$cell/$pin] 0]
}

source flow/scripts/lane_pins.tcl
source flow/scripts/scan_swap.tcl
source flow/scripts/taps.tcl

# clock gates
# The datapath and accumulator gates and their enable flops sit beside the
# clk_core pin, so both gated branches start at the root.
set block [ord::get_db_block]
set clock_pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set clock_x [ord::dbu_to_microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set gate_y [expr {$core_margin + 2.5 * $row_height}]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set gate_pitch 2.0
set x [expr {$clock_x - ([llength $gates] - 1) * $gate_pitch / 2}]
foreach gate $gates {
    place_fixed $gate $x $gate_y

    # The flop has only QN, so an inverter may stand between it and ENA.
    set enable_flop ""
    set net [[$gate findITerm ENA] getNet]
    for {set depth 0} {$depth < 4 && $enable_flop eq ""} {incr depth} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
                set net [[$driver findITerm A] getNet]
            } else {
                set enable_flop $driver
            }
        }
    }
    if {$enable_flop eq "" || ![string match SDFH* [[$enable_flop getMaster] getName]]} {
        utl::error FLW 30 "[$gate getName] has no enable flop"
    }
    place_fixed $enable_flop $x [expr {$gate_y + $row_height}]
    utl::info FLW 31 "[$gate getName] and [$enable_flop getName] placed at x = $x um"
    set x [expr {$x + $gate_pitch}]
}

write_db $build/1_floorplan.odb

set stage 1_floorplan
source flow/scripts/report.tcl
