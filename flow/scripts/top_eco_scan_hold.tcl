# Shift-mode hold at the scan inputs against the flat clock reference, after
# the last ECO pass. The route follows in a session of its own
# (flow/scripts/top_eco_route.tcl, started by flow/top.mk).
#
# The shift mode gives each scan input a minimum delay of 0 against the mean
# clock arrival at the registers of its clock (constraints/fulda_ddc.interfaces.sdc).
# The top reads the lanes as views, so its mean counts the top's registers
# alone; flat timing counts the lanes' registers too, whose clocks arrive
# earlier. Run top-42 at FF: 291.5 ps over the top's 8,726 clk_core
# registers, 277.6 ps over all 21,162 (478.8 and 456.9 ps at SS). The ECO
# passes repair scan-input hold with a 10 ps margin against the top's mean
# (flow/scripts/top_eco.tcl, step 3d), which left scan_in[50] at -2.7 ps in
# flat timing at FF and seven more scan inputs under 10 ps there, while
# sign-off read +11.0 ps on the same path.
#
# This stage times every scan input against the flat mean at each corner and
# puts hold buffers ahead of each first scan flop or lane pin below the
# margin. The flat mean is the top's own mean joined with the lanes' registers,
# each at the arrival at its lane's clock pin plus the lane's mean arrival from
# that pin (flow/scripts/lane_clock_means.tcl).
source flow/scripts/common.tcl
source flow/scripts/top_libs.tcl
lassign $::env(FLOW_ECO_PASS) eco_input eco_output
set input $::env(FLOW_DIR)/$eco_input.odb
set ::clock_tree_built 1
source flow/scripts/read_design.tcl
set_propagated_clock [all_clocks]
source flow/scripts/top_lane_margins.tcl
source flow/scripts/top_eco_hold_margin.tcl
foreach corner $corners {
    read_spef -corner $corner $build/$eco_input.spef
}
set block [ord::get_db_block]

# margin against the flat reference, as step 3d of the ECO passes keeps
# against the top's: it covers the route of the new buffers, and the lanes'
# clock pins driven without the top's slew in flow/scripts/lane_clock_means.tcl.
set margin 10.0
set hold_buffer BUFx2_ASAP7_75t_R

# the lanes' registers and mean arrival from each clock pin, by corner
set lane_means [dict create]
foreach corner $corners {
    set file $build/lane_clock_$corner.txt
    if {![file exists $file]} {
        utl::error FLW 170 "no $file (flow/scripts/lane_clock_means.tcl)"
    }
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        if {![regexp {^(\S+) (\d+) (-?[0-9.]+)$} $line -> pin count mean]} {
            utl::error FLW 171 "line not understood in $file: $line"
        }
        dict set lane_means $corner $pin [list $count $mean]
    }
    close $channel
    foreach pin {clk_core clk_sub} {
        if {![dict exists $lane_means $corner $pin]} {
            utl::error FLW 172 "no $pin in $file"
        }
    }
}

# clock arrival in ps at a pin, midway between early and late, by clock and
# corner, as the sign-off SDC helper takes it for a register
proc pin_arrivals {pin} {
    set found {}
    dict for {clock by_corner} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        dict for {corner time} $by_corner {
            dict set found $clock $corner [expr {$time / 1e-12}]
        }
    }
    return $found
}

# Scan inputs are timed as step 3d of the ECO passes times them: scan_en and
# test_mode left free, and the SDC's hold exception on the scan inputs taken
# off below. With test_mode free, every clock gate passes its clock, so the
# means count the registers behind the gates, as flat timing does.
unset_case_analysis [get_ports {scan_en test_mode}]

# flat mean of each clock, by corner: the top's registers and every lane's
sta::worst_slack_cmd max
set flat_mean [dict create]
foreach clock {clk_core clk_cfg clk_sub0 clk_sub1 clk_sub2 clk_sub3} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner $corners {
        set count [dict size $pins]
        set sum 0.0
        if {$count} {
            set sum [expr {[dict get $means $corner] / 1e-12 * $count}]
        }
        dict set flat_mean $clock $corner [list $count $sum]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ddc_lane"} continue
    foreach pin_name {clk_core clk_sub} {
        set pin [get_pins [$inst getName]/$pin_name]
        dict for {clock by_corner} [pin_arrivals $pin] {
            if {![dict exists $flat_mean $clock]} {
                utl::error FLW 173 "[$inst getName]/$pin_name is clocked by $clock, which this stage does not time"
            }
            dict for {corner arrival} $by_corner {
                lassign [dict get $lane_means $corner $pin_name] lane_count lane_mean
                lassign [dict get $flat_mean $clock $corner] count sum
                dict set flat_mean $clock $corner [list [expr {$count + $lane_count}] \
                    [expr {$sum + $lane_count * ($arrival + $lane_mean)}]]
            }
        }
    }
}
dict for {clock by_corner} $flat_mean {
    dict for {corner entry} $by_corner {
        lassign $entry count sum
        if {$count == 0} {
            utl::error FLW 174 "$clock reaches no register at $corner"
        }
        dict set flat_mean $clock $corner [expr {$sum / $count}]
        utl::info FLW 175 [format "flat mean of %s at %s: %.1f ps over %d registers" $clock $corner [expr {$sum / $count}] $count]
    }
}

# each chain's clock, as the shift mode's SDC gives it
proc chain_clock {chain} {
    if {$chain == 54} { return clk_cfg }
    if {$chain < 40 && $chain % 10 == 0} { return clk_sub[expr {$chain / 10}] }
    return clk_core
}

# The shift mode's reference for each clock (at_mean_arrival, with the top's
# registers) and the minimum input delay, per corner, that puts a scan input's
# data at the flat reference instead: the gap between the flat mean and the
# reference pin's arrival, or 0 where the flat mean is the later one. A clock
# that reaches no register of the top has no reference pin, and its input
# delay counts from the clock's edge at 0.
set offsets [dict create]
set references [dict create]
foreach clock {clk_core clk_cfg clk_sub0 clk_sub1 clk_sub2 clk_sub3} {
    set reference [at_mean_arrival $clock]
    dict set references $clock $reference
    set reference_time [dict create]
    if {[llength $reference] == 4} {
        set reference_time [dict get [pin_arrivals [lindex $reference 3]] $clock]
    }
    foreach corner $corners {
        set time 0.0
        if {[dict exists $reference_time $corner]} { set time [dict get $reference_time $corner] }
        set offset [expr {min(0.0, [dict get $flat_mean $clock $corner] - $time)}]
        dict set offsets $clock $corner $offset
        utl::info FLW 176 [format "scan inputs on %s at %s: reference %.1f ps, flat mean %.1f ps, minimum input delay %.1f ps" \
            $clock $corner $time [dict get $flat_mean $clock $corner] $offset]
    }
}

unset_path_exceptions -hold -from [get_ports scan_in*]
proc set_scan_input_delays {corner} {
    global offsets references
    for {set chain 0} {$chain < 56} {incr chain} {
        set clock [chain_clock $chain]
        set_input_delay {*}[dict get $references $clock] -min [dict get $offsets $clock $corner] \
            [get_ports "scan_in\[$chain\]"]
    }
}

# worst hold slack in ps of each scan input at one corner, with its endpoint
proc scan_input_slacks {corner} {
    set slacks {}
    for {set chain 0} {$chain < 56} {incr chain} {
        set port [get_ports "scan_in\[$chain\]"]
        set path_end [find_timing_paths -path_delay min -from $port -corner $corner -group_path_count 1]
        if {![llength $path_end]} {
            utl::error FLW 177 "scan_in\[$chain\] has no hold path at $corner"
        }
        lappend slacks [list $chain [expr {[get_property $path_end slack]}] \
            [get_full_name [get_property $path_end endpoint]]]
    }
    return $slacks
}

proc report_scan_inputs {label corner} {
    set near 0
    set worst 1e9
    foreach entry [scan_input_slacks $corner] {
        lassign $entry chain slack endpoint
        if {$slack < $::margin} {
            utl::info FLW 178 [format "%s, %s: scan_in\[%d\] %.1f ps into %s" $label $corner $chain $slack $endpoint]
            incr near
        }
        set worst [expr {min($worst, $slack)}]
    }
    utl::info FLW 179 [format "%s, %s: %d scan inputs below %.1f ps against the flat reference, worst %.1f ps" \
        $label $corner $near $::margin $worst]
    return $worst
}

# A chain of count buffers ahead of a load pin, placed at the pin, made in
# the database as the ECO passes make them.
set eco_count 0
proc buffer_ahead {pin count} {
    global hold_buffer eco_count
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $hold_buffer]
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set made {}
    for {set k 0} {$k < $count} {incr k} {
        while {[$block findInst eco_scan_$eco_count] ne "NULL" || [$block findNet eco_scan_${eco_count}_net] ne "NULL"} {
            incr eco_count
        }
        set net [$iterm getNet]
        set buffer [odb::dbInst_create $block $master eco_scan_$eco_count]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        set buffer_net [odb::dbNet_create $block eco_scan_${eco_count}_net]
        $iterm disconnect
        $iterm connect $buffer_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffer_net
        lappend made $buffer
        incr eco_count
    }
    return $made
}

# Each round buffers every endpoint below the margin that a scan input
# reaches at the corner, a BUFx2 counted at 12 ps as in the ECO passes
# (13 to 19 ps at FF), and the next round makes up any shortfall.
set added {}
foreach corner $corners {
    set_scan_input_delays $corner
    report_scan_inputs "before" $corner
    for {set round 0} {$round < 3} {incr round} {
        set ends {}
        foreach path_end [find_timing_paths -path_delay min -from [get_ports scan_in*] -corner $corner \
                -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
            lappend ends [list [get_property $path_end endpoint] [get_property $path_end slack]]
        }
        utl::info FLW 180 "$corner round $round: [llength $ends] endpoints of scan inputs below $margin ps"
        if {![llength $ends]} break
        foreach end $ends {
            lassign $end pin slack
            if {[get_property $pin is_port]} {
                utl::error FLW 181 "scan input path to the port [get_full_name $pin] below the hold margin"
            }
            lappend added {*}[buffer_ahead $pin [expr {int(ceil(($margin - $slack) / 12.0))}]]
        }
    }
}
foreach corner $corners {
    set_scan_input_delays $corner
    set worst [report_scan_inputs "after" $corner]
    if {$worst < $margin} {
        utl::warn FLW 182 [format "scan inputs at %s keep %.1f ps against the flat reference before the route" $corner $worst]
    }
}
utl::info FLW 183 "[llength $added] hold buffers at the scan inputs"

# placement and route guides of the new buffers' nets, as the ECO passes
# make them (flow/scripts/top_eco.tcl): the other cells are locked while the
# new ones are legalised with one free site on either side, and each net to
# route again loses its wires and gets guides over its pins' box on M2 and
# M3, and M4 and M5 beyond 20 um.
set touched [dict create]
foreach buffer $added {
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
if {[llength $added]} {
    remove_fillers
    set new [dict create]
    foreach buffer $added { dict set new [$buffer getName] 1 }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach buffer $added { dpl::set_padding_inst $buffer 1 1 }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    set tech [ord::get_db_tech]
    set gcell [ord::microns_to_dbu 4.32]
    set die [$block getDieArea]
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        $net clearGuides
        set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
                set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
            }
        }
        set layers {M2 M3}
        if {$x1 - $x0 + $y1 - $y0 > [ord::microns_to_dbu 20]} { lappend layers M4 M5 }
        foreach layer $layers {
            set rect [odb::Rect]
            $rect init [expr {max(int($x0) - $gcell, [$die xMin])}] [expr {max(int($y0) - $gcell, [$die yMin])}] \
                [expr {min(int($x1) + $gcell, [$die xMax])}] [expr {min(int($y1) + $gcell, [$die yMax])}]
            set tech_layer [$tech findLayer $layer]
            odb::dbGuide_create $net $tech_layer $tech_layer $rect 0
        }
    }
}
utl::info FLW 184 "[dict size $touched] nets to route again"

write_db $build/${eco_output}_unrouted.odb
set channel [open $build/${eco_output}_route_mode w]
puts $channel [expr {[dict size $touched] ? "incremental" : "none"}]
close $channel
