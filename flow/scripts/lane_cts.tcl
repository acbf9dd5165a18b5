source flow/scripts/common.tcl
set input $::env(FLOW_DIR)/3_place.odb
source flow/scripts/read_design.tcl

# clock trees
# The platform's clock wire estimate (51 ohm/um) is for thin layers. The trees
# are built for M5, which the clock nets use, so their insertion is not
# overstated and the builder does not add levels to fight a false RC.
set_wire_rc -clock -layer M5
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -repair_clock_nets

# gate clock pins
# The builder drives the two gates through a small tree of its own and levels
# the shorter gated branch with delay buffers ahead of its gate, which would
# part the two gate clock pins by about 25 ps. The gates stand beside the pin,
# so every buffer ahead of them is removed, and the branches are then levelled
# to the latest gated branch by delay buffers below a gate or by dropping the
# ungated branch's leading delay buffers. A BUFx12 stage with its short wire
# takes about 25 ps at the slow corner. The builder's dummy loads are buffers
# with an open output.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend sinks {*}[clock_sinks $output]
            }
        } else {
            lappend sinks [$inst getId]
        }
    }
    return $sinks
}

set block [ord::get_db_block]
set root_net [[$block findBTerm clk_core] getNet]
set gates {}
set ahead {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    lappend gates $gate
    set net [[$gate findITerm CLK] getNet]
    while {[set driver [net_driver $net]] ne ""} {
        if {[$driver getName] ni $ahead} { lappend ahead [$driver getName] }
        set net [[$driver findITerm A] getNet]
    }
}
if {[llength $ahead]} {
    remove_buffers {*}$ahead
}

# mean late arrival of each branch
set branch_of {}
foreach gate $gates {
    foreach id [clock_sinks [[$gate findITerm GCLK] getNet]] {
        dict set branch_of $id [$gate getName]
    }
}
proc branch_means {branch_of} {
    set arrivals {}
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        set id [[sta::sta_to_db_inst [$pin instance]] getId]
        set branch [expr {[dict exists $branch_of $id] ? [dict get $branch_of $id] : "ungated"}]
        dict lappend arrivals $branch [get_property $pin arrival_max_rise]
    }
    return [dict map {branch values} $arrivals {
        expr {[tcl::mathop::+ {*}$values] / [llength $values]}
    }]
}

set_propagated_clock [all_clocks]
set stage_delay 25.0
set added 0
for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set means [branch_means $branch_of]
    set target 0.0
    foreach gate $gates {
        set target [expr {max($target, [dict get $means [$gate getName]])}]
    }
    set line "round $round, mean clk_core arrival"
    dict for {branch mean} $means {
        append line [format " %s %.1f ps" [string map {\\ {}} $branch] $mean]
    }
    utl::info FLW 63 $line
    set changed 0
    foreach gate $gates {
        if {[dict get $means [$gate getName]] < $target - $stage_delay / 2} {
            set location [$gate getLocation]
            set gated_net [[[$gate findITerm GCLK] getNet] getName]
            insert_buffer -buffer_cell $clock_buffer -net $gated_net \
                -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
                -buffer_name gate_delay$added -net_name gate_delay${added}_clock
            incr added
            set changed 1
        }
    }
    if {[dict get $means ungated] > $target + $stage_delay / 2} {
        foreach iterm [$root_net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match delaybuf* [$inst getName]]} {
                remove_buffers [$inst getName]
                set changed 1
                break
            }
        }
    }
    if {!$changed} break
}
utl::info FLW 64 "[llength $ahead] buffers ahead of the gates removed, $added delay buffers added below them"

detailed_placement

# constraints against the built tree
# The port budgets take a reference pin at the mean clock arrival, which
# exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set stage 4_cts_before_repair
source flow/scripts/lane_clocks.tcl

# repair at both corners
# The test pins are freed as in placement, so that the shift paths along the
# chains get hold buffers against the propagated tree as well.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 13
detailed_placement
optimize_mirroring
check_placement -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $build/4_cts.odb

set stage 4_cts
source flow/scripts/report.tcl
source flow/scripts/lane_clocks.tcl
