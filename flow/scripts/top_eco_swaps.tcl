# ECO by threshold swap
# A cell keeps its footprint and pins when only its threshold changes, so the
# routed wires and the extracted parasitics stay valid and no net is routed
# again (the incremental global route of run top-11 failed on the routed
# top). Flops, clock gates, the lanes and the memories keep their cells.
set swapped [dict create clock 0 setup 0 hold 0]

proc threshold_of {master} {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} { return $vt }
    return ""
}

proc swap_threshold {inst vt} {
    set master [get_property $inst ref_name]
    set now [threshold_of $master]
    if {$now eq "" || $now eq $vt} { return 0 }
    if {[string match SDF* $master] || [string match ICG* $master] || [string match DFF* $master]} { return 0 }
    regsub {_ASAP7_75t_(L|R|SL)$} $master _ASAP7_75t_$vt target
    set cell [get_lib_cells -quiet */$target]
    if {![llength $cell]} { return 0 }
    replace_cell $inst [lindex $cell 0]
    return 1
}

proc worst_pin_slack {inst kind} {
    set worst ""
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin $kind]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# The clock cells are found from the clock ports through buffers, inverters
# and gates.
proc clock_cell_names {} {
    set block [ord::get_db_block]
    set names [dict create]
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[string match clk_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} continue
            if {[dict exists $names [$inst getName]]} continue
            dict set names [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $names
}
set clock_cells [clock_cell_names]
utl::info FLW 85 "[dict size $clock_cells] clock cells"
proc is_clock_cell {inst} {
    global clock_cells
    return [dict exists $clock_cells [get_full_name $inst]]
}

# The cells of all failing paths are collected before any is swapped, since
# a swap invalidates the paths that STA returned.
proc path_cells {path_ends} {
    set cells [dict create]
    foreach path_end $path_ends {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set inst [$pin instance]
            if {$inst eq "NULL" || [is_clock_cell $inst]} continue
            dict set cells [get_full_name $inst] $inst
        }
    }
    return [dict values $cells]
}

proc swap_rounds {} {
    global swapped
    for {set round 0} {$round < 6} {incr round} {
        set changed 0
        set failing [find_timing_paths -path_delay max -slack_max 5 -group_path_count 2000 -endpoint_path_count 1]
        utl::info FLW 83 "round $round: [llength $failing] setup endpoints below 5 ps"
        set candidates {}
        foreach inst [path_cells $failing] {
            set hold [worst_pin_slack $inst slack_min]
            if {$hold ne "" && $hold < 10.0} continue
            lappend candidates $inst
        }
        foreach inst $candidates {
            if {[swap_threshold $inst SL]} { dict incr swapped setup; set changed 1 }
        }
        set failing [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 2000 -endpoint_path_count 1]
        utl::info FLW 83 "round $round: [llength $failing] hold endpoints below 0 ps"
        set candidates {}
        foreach inst [path_cells $failing] {
            set setup [worst_pin_slack $inst slack_max]
            if {$setup ne "" && $setup < 30.0} continue
            lappend candidates $inst
        }
        foreach inst $candidates {
            if {[swap_threshold $inst R]} { dict incr swapped hold; set changed 1 }
        }
        if {!$changed} break
    }
}
