source flow/scripts/common.tcl
source flow/scripts/top_libs.tcl
set input $::env(FLOW_DIR)/5_route.odb
set ::clock_tree_built 1
source flow/scripts/read_design.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules

set stage 6_eco_before
source flow/scripts/top_routed_report.tcl

proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# repair round
# Only new, resized and moved cells lose their wires. The rest of the routing
# stays, and detailed_route completes the open nets. The test pins are freed
# as in the earlier stages.
remove_fillers
set before [cell_state]
set_global_routing_layer_adjustment M2-$top_layer 0.20
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
set after [cell_state]
set touched {}
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 80 "eco: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
# With the shared 0.25 adjustment the incremental route of run top-11 stopped at
# GRT-0116 over the rerouted nets. The detailed router takes what congestion
# is left.
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build/reports/6_eco_drc.rpt -verbose 1
check_antennas -report_file $build/reports/6_eco_antennas.rpt

set fill_cells {}
foreach threshold {L R SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${size}_ASAP7_75t_$threshold
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $build/6_eco.odb

extract_parasitics -ext_model_file $rules
set stage 6_eco
source flow/scripts/top_routed_report.tcl
source flow/scripts/top_report.tcl
