# clock nets over the slew limit
# A branch of the tree that the router took round the south band's crowding
# can leave its far loads over the 320 ps slew limit, which the resizer's
# repairs never mend, since they leave clock nets alone. Run top-38's route
# took clknet_2_1_0_clk_core_tap_lane1 (one BUFx12f to 14 leaf buffers over
# 53 um of the band below lane 1) to 100 fF of wire, against 49 fF in run
# top-32: 435 to 439 ps of slew at eight leaf inputs at SS, a latest
# clk_core arrival of 692.7 ps against the 595 ps insertion target, and
# -116.2 ps of hold at FF into the registers behind those leaves.
# Such a net is split where its loads lie furthest apart along the band: the
# group of loads further from the driver gets a buffer of the driver's own
# cell at its centre, and both nets are routed again by the pass. The
# trunk's own nets, which carry the trunk rule, are left as built.
set clock_slew_limit 300.0
set clock_split_gap [ord::microns_to_dbu 5.0]
set clock_splits 0

proc pin_max_slew_ps {pin} {
    set worst 0.0
    foreach rf {rise fall} {
        set value [get_property $pin slew_max_$rf]
        if {$value eq "" || $value eq "INF"} continue
        set worst [expr {max($worst, $value)}]
    }
    return $worst
}

proc group_centre {group} {
    set sx 0; set sy 0
    foreach member $group { set sx [expr {$sx + [lindex $member 0]}]; set sy [expr {$sy + [lindex $member 1]}] }
    return [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
}

set split_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
    if {[$net getNonDefaultRule] ne "NULL" && [[$net getNonDefaultRule] getName] eq "trunk"} continue
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] < 2} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set worst 0.0
    foreach iterm $loads {
        set pin [get_pins -quiet [$iterm getName /]]
        if {![llength $pin]} continue
        set worst [expr {max($worst, [pin_max_slew_ps $pin])}]
    }
    if {$worst > $clock_slew_limit} {
        lappend split_nets [list $net $driver $loads $worst]
    }
}

foreach entry $split_nets {
    lassign $entry net driver loads worst
    set driver_x [lindex [[$driver getInst] getLocation] 0]
    # loads by x, split at the widest gap
    set placed {}
    foreach iterm $loads {
        set box [$iterm getBBox]
        lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    set placed [lsort -integer -index 0 $placed]
    set cut 0
    set widest -1
    for {set i 1} {$i < [llength $placed]} {incr i} {
        set gap [expr {[lindex $placed $i 0] - [lindex $placed [expr {$i - 1}] 0]}]
        if {$gap > $widest} { set widest $gap; set cut $i }
    }
    if {$widest < $clock_split_gap} {
        set cut [expr {[llength $placed] / 2}]
    }
    set west [lrange $placed 0 [expr {$cut - 1}]]
    set east [lrange $placed $cut end]
    # The group that moves is the one whose removal leaves the driver's net
    # the shorter span (driver, the other group and the new buffer).
    lassign [group_centre $west] west_x west_y
    lassign [group_centre $east] east_x east_y
    set east_xs [lmap member $east {lindex $member 0}]
    set west_xs [lmap member $west {lindex $member 0}]
    set west_moved [concat $east_xs $driver_x $west_x]
    set east_moved [concat $west_xs $driver_x $east_x]
    set west_span [expr {[tcl::mathfunc::max {*}$west_moved] - [tcl::mathfunc::min {*}$west_moved]}]
    set east_span [expr {[tcl::mathfunc::max {*}$east_moved] - [tcl::mathfunc::min {*}$east_moved]}]
    if {$west_span < $east_span || ($west_span == $east_span && [llength $west] >= [llength $east])} {
        set group $west; set x $west_x; set y $west_y
    } else {
        set group $east; set x $east_x; set y $east_y
    }
    set pins {}
    foreach member $group {
        lappend pins [get_pins [[lindex $member 2] getName /]]
    }
    set name eco_clock_$clock_splits
    insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
    # insert_buffer appends a number to the names it is given, so the new
    # cell and net are found from the first load.
    set new_net [[lindex $group 0 2] getNet]
    if {$new_net eq "NULL" || $new_net eq $net} {
        utl::error FLW 152 "no new net after the split of [$net getName]"
    }
    $new_net setSigType CLOCK
    utl::info FLW 153 [format "%s: %.1f ps of slew at SS, %d of %d loads behind %s at (%.1f, %.1f) um" \
        [$net getName] $worst [llength $group] [llength $loads] $name \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr clock_splits
}
utl::info FLW 154 "$clock_splits clock nets over $clock_slew_limit ps of slew split"
