# Reports the top's clock balance on the parasitics that are loaded: the
# arrival at each regional gate clock pin (the top's gate copies and the
# lanes' clk_core pins) and the mean arrival of each register group below a
# tap, a lane's group being its clk_core pin plus FLOW_LANE_CLOCK_LATENCY.
# The taps are found by the names that top_cts.tcl gives them.
proc points_arrival_ps {pin} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set time [[$paths next] arrival]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    if {$latest eq ""} {
        utl::error FLW 84 "no clock arrival at [get_full_name $pin]"
    }
    return [sta::time_sta_ui $latest]
}

proc points_sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# mean arrival at the register clock pins below a net, through buffers
proc points_mean_ps {net} {
    set sum 0.0
    set count 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lassign [points_mean_ps $output] below number
            set sum [expr {$sum + $below * $number}]
            incr count $number
        } elseif {[[$load getMTerm] getName] eq "CLK"} {
            set sum [expr {$sum + [points_arrival_ps [points_sta_pin $load]]}]
            incr count
        }
    }
    return [list [expr {$count ? $sum / $count : 0.0}] $count]
}

proc report_clock_points {file_name} {
    set lane_latency $::env(FLOW_LANE_CLOCK_LATENCY)
    set block [ord::get_db_block]
    sta::worst_slack -max
    set out [open $file_name w]
    puts $out "clock points: latest rising arrivals in ps over the loaded corners (the slow one)"
    set pins {}
    set groups {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "ddc_lane"} {
            set time [points_arrival_ps [points_sta_pin [$inst findITerm clk_core]]]
            lappend pins [list [$inst getName] $time]
            lappend groups [list "[$inst getName] (pin + $lane_latency)" [expr {$time + $lane_latency}] -]
        } elseif {[string match ICG* $master]} {
            lappend pins [list [$inst getName] [points_arrival_ps [points_sta_pin [$inst findITerm CLK]]]]
        } elseif {[regexp {_tap_(west|lane\d)_buffer$} [$inst getName]] && ![string match clk_core_tap_u_* [$inst getName]]} {
            lassign [points_mean_ps [[$inst findITerm Y] getNet]] time count
            lappend groups [list [$inst getName] $time $count]
        }
    }
    foreach pin [lsort -real -index 1 $pins] {
        puts $out [format "gate pin  %-40s %7.1f" {*}$pin]
    }
    set times [lmap pin $pins {lindex $pin 1}]
    puts $out [format "gate pins spread %.1f ps" [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    set sum 0.0
    set total 0
    foreach group [lsort -real -index 1 $groups] {
        puts $out [format "group     %-40s %7.1f %s" {*}$group]
    }
    set times [lmap group $groups {lindex $group 1}]
    puts $out [format "group means spread %.1f ps" [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    close $out
}
