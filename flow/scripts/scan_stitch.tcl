set block [ord::get_db_block]
set core_chains 9
set chain_limit 600
set port_buffer BUFx2_ASAP7_75t_L

proc by_x {a b} {
    return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}

proc by_y {a b} {
    return [expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}]
}

proc port_location {port} {
    set box [$port getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    return [list $x $y]
}

# Orders a stripe of flops up its west half and down its east half, so that
# the chain starts and ends at the south edge.
proc stripe_order {flops} {
    set flops [lsort -command by_x $flops]
    set half [expr {[llength $flops] / 2}]
    set up [lsort -command by_y [lrange $flops 0 [expr {$half - 1}]]]
    set down [lsort -decreasing -command by_y [lrange $flops $half end]]
    return [concat $up $down]
}

# scan flops by clock
set domains {}
set scan_total 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_total }
}
foreach clock {clk_sub clk_core} {
    dict set domains $clock {}
    foreach register [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict lappend domains $clock $inst
        }
    }
}

# Chain 0 holds the clk_sub domain. The clk_core flops are cut into vertical
# stripes of equal count, one chain each.
set chains [list [stripe_order [dict get $domains clk_sub]]]
set core_flops [lsort -command by_x [dict get $domains clk_core]]
set stripe [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
for {set index 0} {$index < $core_chains} {incr index} {
    set first [expr {$index * $stripe}]
    lappend chains [stripe_order [lrange $core_flops $first [expr {$first + $stripe - 1}]]]
}

set stitched 0
set index 0
foreach chain $chains {
    if {[llength $chain] == 0 || [llength $chain] > $chain_limit} {
        utl::error FLW 50 "scan chain $index has [llength $chain] flops"
    }

    # A chain that ends on a synchroniser's first stage would shift an
    # unsettled bit straight out, so the last other flop closes the chain.
    set closing [llength $chain]
    while {$closing > 0 && [string match *stage1_reg* [[lindex $chain [expr {$closing - 1}]] getName]]} {
        incr closing -1
    }
    if {$closing == 0} {
        utl::error FLW 53 "scan chain $index holds only synchroniser first stages"
    }
    set closer [lindex $chain [expr {$closing - 1}]]
    set chain [concat [lreplace $chain [expr {$closing - 1}] [expr {$closing - 1}]] [list $closer]]

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_chain${index}_[$flop getId]"]
        }
        set previous [$output getNet]
        incr stitched
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    $scan_out connect $previous

    # Port buffers, which buffer_ports could not add while the ports were
    # unconnected.
    insert_buffer -buffer_cell $port_buffer -net [[$scan_in getNet] getName] \
        -location [port_location $scan_in] \
        -buffer_name scan_in${index}_buffer -net_name scan_in${index}_buffered
    insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$scan_out getName]] \
        -location [port_location $scan_out] \
        -buffer_name scan_out${index}_buffer -net_name scan_out${index}_buffered
    utl::info FLW 51 "scan chain $index: [llength $chain] flops"
    incr index
}

if {$stitched != $scan_total} {
    utl::error FLW 52 "$stitched of $scan_total scan flops are on a chain"
}
