# port registers against the mean clock arrival
# Sign-off holds the registers on a clock's port paths within 5% of its
# period of the mean arrival at all its registers, at every corner. Run top-42
# routed five output registers of one leaf 46.1 ps after the clk_core mean at
# SS (44.4 ps allowed), 1.7 ps over. The leaf buffer of a port register that
# lies more than 40 ps from the mean at the slow corner takes the next faster
# or slower threshold, which keeps the routes and parasitics valid. A swap
# that leaves the leaf's registers under 5 ps of setup or hold, or does not
# bring them nearer the mean, is taken back.
set balance_limit_ps 40.0
set balance_slack_ps 5.0

proc balance_port_registers {clock_name} {
    set sinks [all_registers -clock $clock_name -clock_pins]
    if {![llength $sinks]} { return {} }

    # scan, test and reset ports have no port budget in the functional mode
    set inputs {}
    set outputs {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        if {[regexp {^(scan_|test_mode|rst_)} [get_full_name $port]]} continue
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set pins {}
    foreach path_end [find_timing_paths -path_delay max -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
        lappend pins [get_property $path_end endpoint]
    }
    foreach path_end [find_timing_paths -path_delay max -to $outputs -group_path_count 100000 \
            -endpoint_path_count 20 -unique_paths_to_endpoint] {
        lappend pins [get_property $path_end startpoint]
    }
    set registers [dict create]
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set inst [$pin instance]
        set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
        if {[llength $clock_pin]} { dict set registers [get_full_name $inst] $clock_pin }
    }

    set members [dict create]
    foreach pin $sinks { dict set members [get_full_name $pin] 1 }
    set leaves [dict create]
    foreach {name clock_pin} $registers {
        if {![dict exists $members [get_full_name $clock_pin]]} continue
        set net [get_nets -quiet -of_objects $clock_pin]
        if {![llength $net]} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict lappend leaves [get_full_name [$driver instance]] $name
        }
    }
    return $leaves
}

proc balance_arrivals {clock_name} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        set sum [expr {$sum + [points_arrival_ps $pin]}]
        incr count
    }
    return [expr {$sum / $count}]
}

proc balance_leaf_slack {leaf kind} {
    set worst 1e9
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/Y]] -filter "direction == input"] {
        set inst [get_full_name [$load instance]]
        foreach pin [get_pins -quiet "$inst/D $inst/SI $inst/QN"] {
            set slack [get_property $pin $kind]
            if {$slack eq "" || $slack eq "INF"} continue
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

set balanced 0
sta::worst_slack -max
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set leaves [balance_port_registers $clock_name]
    set mean [balance_arrivals $clock_name]
    foreach leaf [dict keys $leaves] {
        set names [dict get $leaves $leaf]
        set offset 0.0
        foreach name $names {
            set time [expr {[points_arrival_ps [get_pins $name/CLK]] - $mean}]
            if {abs($time) > abs($offset)} { set offset $time }
        }
        if {abs($offset) <= $balance_limit_ps} continue

        set inst [get_cells $leaf]
        set master [get_property $inst ref_name]
        if {![regexp {^((BUF|INV|CKINV|HB).*_ASAP7_75t_)(L|R|SL)$} $master -> stem -> vt]} {
            utl::warn FLW 160 [format "%s: port registers %.1f ps from the %s mean behind %s, which has no threshold to swap" \
                $leaf $offset $clock_name $master]
            continue
        }
        set order {R L SL}
        set step [expr {$offset > 0 ? 1 : -1}]
        set next [expr {[lsearch $order $vt] + $step}]
        if {$next < 0 || $next >= [llength $order]} {
            utl::warn FLW 160 [format "%s: port registers %.1f ps from the %s mean behind %s, which has no threshold to swap" \
                $leaf $offset $clock_name $master]
            continue
        }
        set setup_before [balance_leaf_slack $leaf slack_max]
        set hold_before [balance_leaf_slack $leaf slack_min]
        replace_cell $inst [lindex [get_lib_cells */$stem[lindex $order $next]] 0]
        sta::worst_slack -max

        set mean_after [balance_arrivals $clock_name]
        set offset_after 0.0
        foreach name $names {
            set time [expr {[points_arrival_ps [get_pins $name/CLK]] - $mean_after}]
            if {abs($time) > abs($offset_after)} { set offset_after $time }
        }
        set setup_after [balance_leaf_slack $leaf slack_max]
        set hold_after [balance_leaf_slack $leaf slack_min]
        if {abs($offset_after) >= abs($offset) \
                || ($setup_after < $balance_slack_ps && $setup_after < $setup_before) \
                || ($hold_after < $balance_slack_ps && $hold_after < $hold_before)} {
            replace_cell $inst [lindex [get_lib_cells */$master] 0]
            sta::worst_slack -max
            utl::warn FLW 161 [format "%s kept as %s: %.1f to %.1f ps from the mean, setup %.1f, hold %.1f ps after the swap" \
                $leaf $master $offset $offset_after $setup_after $hold_after]
            continue
        }
        incr balanced
        utl::info FLW 162 [format "%s to %s: port registers %.1f to %.1f ps from the %s mean, setup %.1f, hold %.1f ps" \
            $leaf $stem[lindex $order $next] $offset $offset_after $clock_name $setup_after $hold_after]
    }
}
utl::info FLW 163 "$balanced leaf buffers of port registers swapped"
