proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Spreads pins evenly over a stretch of the north or south edge, in the order
# given, on vertical tracks of the layer.
proc spread_pins {names edge x_start x_end layer} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set pitch [ord::dbu_to_microns [lindex [$track_grid getGridPatternX 0] 2]]
    set offset [ord::dbu_to_microns [lindex [$track_grid getGridPatternX 0] 0]]
    set length [expr {4 * $pitch}]
    if {$edge eq "north"} {
        set y [expr {[ord::dbu_to_microns [$die yMax]] - $length / 2}]
    } else {
        set y [expr {[ord::dbu_to_microns [$die yMin]] + $length / 2}]
    }
    set step [expr {($x_end - $x_start) / [llength $names]}]
    if {$step < 2 * $pitch} {
        utl::error FLW 13 "[llength $names] pins do not fit between $x_start and $x_end um"
    }
    set index 0
    foreach name $names {
        set x [expr {$x_start + ($index + 0.5) * $step}]
        set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size [list [expr {$pitch / 2}] $length] -force_to_die_boundary
        incr index
    }
}

# Places an instance FIRM on the first free sites of the row at y, starting
# at x and moving outward, so that the placer keeps it there.
proc place_fixed {inst x y} {
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set target_x [ord::microns_to_dbu $x]
    set target_y [ord::microns_to_dbu $y]
    # A cut row has several segments at one height: the one that holds x.
    set chosen_row ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= $target_y && $target_y < [$box yMax]} {
            if {$chosen_row eq "" || ([$box xMin] <= $target_x && $target_x < [$box xMax])} {
                set chosen_row $row
            }
        }
    }
    if {$chosen_row eq ""} {
        utl::error FLW 11 "no row at y = $y for [$inst getName]"
    }
    set site_width [[$chosen_row getSite] getWidth]
    set row_box [$chosen_row getBBox]
    set row_y [$row_box yMin]
    set taken {}
    foreach other [$block getInsts] {
        if {![$other isPlaced]} continue
        set box [$other getBBox]
        if {[$box yMin] < [$row_box yMax] && [$box yMax] > $row_y} {
            lappend taken [list [$box xMin] [$box xMax]]
        }
    }
    set origin [$row_box xMin]
    set start [expr {$origin + round(double($target_x - $origin) / $site_width) * $site_width}]
    for {set step 0} {$step < 200} {incr step} {
        foreach direction {1 -1} {
            set left [expr {$start + $direction * $step * $site_width}]
            set right [expr {$left + $width}]
            if {$left < [$row_box xMin] || $right > [$row_box xMax]} continue
            set free 1
            foreach span $taken {
                if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                $inst setOrient [$chosen_row getOrient]
                $inst setLocation $left $row_y
                $inst setPlacementStatus FIRM
                return
            }
        }
    }
    utl::error FLW 12 "no free site near ($x, $y) for [$inst getName]"
}
