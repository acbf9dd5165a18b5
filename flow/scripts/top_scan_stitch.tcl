set block [ord::get_db_block]
set chain_limit 600

# Chains 0 to 39 pass through the lanes. The top's own flops form chains
# 40 to 53 and 55 on clk_core and 54 on clk_cfg. Chain 55 came with the
# pipelined estimator, after which 14 clk_core chains held 615 flops each
# (FLW-0065 in run top-9) against the limit of 600.
set chain_plan {clk_core {40 41 42 43 44 45 46 47 48 49 50 51 52 53 55} clk_cfg {54}}

proc by_x {a b} {
    return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}

proc by_y {a b} {
    return [expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}]
}

# The scan ports are on the west edge of a long strip, so each chain is an
# east-west band of flops that runs east along its lower half and comes back
# west along its upper half.
proc band_order {flops} {
    set flops [lsort -command by_y $flops]
    set half [expr {[llength $flops] / 2}]
    set out [lsort -command by_x [lrange $flops 0 [expr {$half - 1}]]]
    set back [lsort -decreasing -command by_x [lrange $flops $half end]]
    return [concat $out $back]
}

set scan_total 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_total }
}

set stitched 0
dict for {clock chain_numbers} $chain_plan {
    set flops {}
    foreach register [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    set flops [lsort -command by_y $flops]
    set count [expr {int(ceil(double([llength $flops]) / [llength $chain_numbers]))}]
    set first 0
    foreach chain $chain_numbers {
        set members [band_order [lrange $flops $first [expr {$first + $count - 1}]]]
        incr first $count
        # An overlong chain is still stitched, so that placement goes on and
        # the floorplan check reports the miss.
        if {[llength $members] == 0} {
            utl::error FLW 60 "scan chain $chain has no flops"
        } elseif {[llength $members] > $chain_limit} {
            utl::warn FLW 65 "scan chain $chain has [llength $members] flops, more than $chain_limit"
        }

        # A chain that ends on a synchroniser's first stage would shift an
        # unsettled bit straight out, so such flops move to the front.
        set moves 0
        while {[string match *stage1_reg* [[lindex $members end] getName]] && $moves < [llength $members]} {
            set members [concat [lrange $members end end] [lrange $members 0 end-1]]
            incr moves
        }
        if {$moves == [llength $members]} {
            utl::error FLW 64 "scan chain $chain holds only synchroniser first stages"
        }

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach flop $members {
            [$flop findITerm SI] connect $previous
            set output [$flop findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "scan_chain${chain}_[$flop getId]"]
            }
            set previous [$output getNet]
            incr stitched
        }

        # The last flop drives scan_out, through the port buffer where there
        # is one, in place of the tie cell that held the port low.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set port_net [$port getNet]
        set buffer ""
        if {$port_net ne "NULL"} {
            foreach iterm [$port_net getITerms] {
                if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
            }
        }
        if {$buffer ne "" && [string match BUF* [[$buffer getMaster] getName]]} {
            set tie_net [[$buffer findITerm A] getNet]
            [$buffer findITerm A] connect $previous
        } else {
            set tie_net $port_net
            $port connect $previous
        }
        if {$tie_net ne "NULL" && [$tie_net getBTermCount] == 0} {
            set tie ""
            set loads 0
            foreach iterm [$tie_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set tie [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads == 0 && $tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
            if {$loads == 0} {
                odb::dbNet_destroy $tie_net
            }
        }
        utl::info FLW 62 "scan chain $chain on $clock: [llength $members] flops"
    }
}

if {$stitched != $scan_total} {
    utl::error FLW 63 "$stitched of $scan_total scan flops are on a chain"
}
