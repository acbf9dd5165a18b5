# usage: make checks-trunk (flow/checks.mk), or sta -no_init -exit scripts/trunk_report.tcl with its FLAT_* settings

source [file join [file dirname [info script]] flat_design.tcl]

set core_insertion 595.0
set sub_insertion 350.0
set block_skew 100.0
set partition_skew 80.0
set sub_skew 80.0
set gate_spread 30.0

puts "clock arrivals, flat $mode $corner, $::env(FLAT_CLOCKS) clocks, $parasitics_note"
puts "Arrivals are late rising arrivals in ps with the SDC's derates. Skew is the spread of arrivals over the sinks."
set faults 0

proc judge {passed text} {
    global faults
    if {$passed} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr faults
    }
}

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        puts "ERROR: no clock arrival at [get_full_name $pin]"
        exit 2
    }
    return $value
}

proc partition {name} {
    if {[regexp {^(u_lane\d)/} $name -> lane]} {
        return $lane
    }
    return top
}

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# sinks by clock and partition
# Sinks are the clock pins of registers and memories. Clock gates are part of the tree.
set memory_clocks [get_pins -quiet -hierarchical -filter "lib_pin_name == clk" */u_macro/clk]
if {[llength $memory_clocks] == 0} {
    puts "ERROR: no memory clock pin found"
    exit 2
}
set sinks {}
foreach clock {clk_core clk_cfg clk_sub0 clk_sub1 clk_sub2 clk_sub3} {
    set pins [all_registers -clock $clock -clock_pins]
    if {$clock eq "clk_core"} {
        set pins [concat $pins $memory_clocks]
    }
    if {[llength $pins] == 0} {
        puts "ERROR: $clock reaches no register"
        exit 2
    }
    set by_partition {}
    foreach pin $pins {
        dict lappend by_partition [partition [get_full_name $pin]] [arrival $pin]
    }
    dict set sinks $clock $by_partition
}

puts ""
puts [format "%-9s %-9s %6s %9s %9s %7s" clock partition sinks earliest latest skew]
dict for {clock partitions} $sinks {
    set all {}
    foreach where [lsort [dict keys $partitions]] {
        set values [dict get $partitions $where]
        set all [concat $all $values]
        puts [format "%-9s %-9s %6d %9.1f %9.1f %7.1f" $clock $where [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [spread $values]]
    }
    dict set totals $clock [list [tcl::mathfunc::max {*}$all] [spread $all]]
}

# regional gates
proc branch_sinks {pin} {
    set found {}
    set pending [list $pin]
    while {[llength $pending]} {
        set pending [lassign $pending driver]
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set library_cell [get_lib_cells -quiet -of_objects $cell]
            if {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
                lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
            } else {
                lappend found $load
            }
        }
    }
    return $found
}

puts ""
puts [format "%-34s %9s %6s %9s %9s" gate "CLK pin" sinks earliest latest]
set gate_arrivals {}
set gate_counts {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICGx*"] {
    set name [get_full_name $gate]
    set owner $name
    regexp {^(u_lane\d/[^/\\]+|u_[a-z]+_gate)\\?/} $name -> owner
    dict incr gate_counts $owner
    set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    set gated [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
    set at_gate [arrival $clock_pin]
    lappend gate_arrivals $at_gate
    set behind [lmap pin [branch_sinks $gated] {arrival $pin}]
    if {[llength $behind] == 0} {
        puts [format "%-34s %9.1f %6d" $name $at_gate 0]
        judge 0 "gate $name drives no sink"
        continue
    }
    puts [format "%-34s %9.1f %6d %9.1f %9.1f" $name $at_gate [llength $behind] \
        [tcl::mathfunc::min {*}$behind] [tcl::mathfunc::max {*}$behind]]
}

# targets
puts ""
foreach clock {clk_core clk_cfg} {
    lassign [dict get $totals $clock] latest skew
    judge [expr {$latest <= $core_insertion}] [format "%s insertion %.1f ps (at most %.0f)" $clock $latest $core_insertion]
    judge [expr {$skew <= $block_skew}] [format "%s skew block-wide %.1f ps (at most %.0f)" $clock $skew $block_skew]
    dict for {where values} [dict get $sinks $clock] {
        judge [expr {[spread $values] <= $partition_skew}] \
            [format "%s skew in %s %.1f ps (at most %.0f)" $clock $where [spread $values] $partition_skew]
    }
}
foreach clock {clk_sub0 clk_sub1 clk_sub2 clk_sub3} {
    lassign [dict get $totals $clock] latest skew
    judge [expr {$latest <= $sub_insertion}] [format "%s insertion %.1f ps (at most %.0f)" $clock $latest $sub_insertion]
    judge [expr {$skew <= $sub_skew}] [format "%s skew %.1f ps (at most %.0f)" $clock $skew $sub_skew]
}
# Each lane has its two gates, and each of the top's three gates one copy or
# more, one for each region that holds enough of its registers.
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    set count 0
    dict for {owner number} $gate_counts {
        if {[string match $lane/* $owner]} { incr count $number }
    }
    judge [expr {$count == 2}] "$lane has $count regional gates (2 expected)"
}
foreach wrapper {u_estimator_gate u_decimator_gate u_snapshot_gate} {
    set count [expr {[dict exists $gate_counts $wrapper] ? [dict get $gate_counts $wrapper] : 0}]
    judge [expr {$count >= 1}] "$wrapper has $count copies (at least 1 expected)"
}
if {[llength $gate_arrivals]} {
    judge [expr {[spread $gate_arrivals] <= $gate_spread}] \
        [format "regional gate clock pins within %.1f ps of each other (at most %.0f)" [spread $gate_arrivals] $gate_spread]
}
exit [expr {$faults > 0}]
