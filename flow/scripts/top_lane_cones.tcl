# lane control registers
# The top registers that drive a lane's control inputs (ctl_*) move, with the
# gate between them and the pin if any, to the south band below that pin once
# global placement is done, so that the long wires between the west block and
# the lanes run from register to register with the whole period. Left to the
# placer, lane 3's control registers sat in the west block (run top-21:
# -104.2 ps after its first ECO pass on the 500 um path from
# lane[3].u_control into u_lane3's ctl_offset[5]). Buffers and inverters,
# which the placer's own repair puts on the long wires, are walked through
# without counting. A cell that serves more than one lane, or lies behind a
# net of more than four loads, stays where the placer put it. Regions and
# FIRM sites for such cells failed in run top-22, so they are only moved, and
# the detailed placement after repair legalises them.
# The status registers (sts_* loads) stay where the placer puts them: their
# far side is the alignment and estimator decision logic, which fans out to
# some 300 enables in u_registers, and moved below the lanes or half way they
# took TNS before the global-route repair from -1,696 to -18,684 and
# -10,157 ps (runs top-26 and top-27). The data pins are left to the placer as
# well: taking the estimator's accumulator registers put its own one-cycle
# logic across the strip (run top-24, -103.9 ps into diff_rows_q).
set block [ord::get_db_block]
set cone_depth 1
set cone_fanout 4

proc movable_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} { return 0 }
    return 1
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# cells reached from a lane pin, through at most cone_depth gates, up to the
# first register
proc pin_cone {iterm} {
    global cone_depth cone_fanout
    set cells [dict create]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} { return {} }
    set forward [$iterm isOutputSignal]
    set front [list [list $net 0]]
    for {set steps 0} {[llength $front] && $steps < 40} {incr steps} {
        set next {}
        foreach entry $front {
            lassign $entry net gates
            set loads [net_loads $net]
            if {[llength $loads] > $cone_fanout} continue
            if {$forward} {
                set reached {}
                foreach load $loads { lappend reached [$load getInst] }
            } else {
                set driver [net_driver $net]
                if {$driver eq ""} continue
                set reached [list [$driver getInst]]
            }
            foreach inst $reached {
                if {![movable_cell $inst]} continue
                set sequential [[$inst getMaster] isSequential]
                set passed $gates
                if {!$sequential && ![is_repeater $inst]} { incr passed }
                if {$passed > $cone_depth} continue
                dict set cells [$inst getName] $inst
                if {$sequential} continue
                foreach other [$inst getITerms] {
                    if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} continue
                    if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
                        lappend next [list [$other getNet] $passed]
                    }
                }
            }
        }
        set front $next
    }
    return $cells
}

# A register whose far side has logic (the adder ahead of lane 3's phase
# copy) goes half way between the pin and where the placer put it, so that
# both of its paths keep part of the wire.
proc far_side_logic {register forward} {
    set nets {}
    foreach iterm [$register getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$forward && [$iterm isOutputSignal] || !$forward && $name eq "D"} {
            if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
    }
    for {set steps 0} {[llength $nets] && $steps < 40} {incr steps} {
        set next {}
        foreach net $nets {
            if {$forward} {
                set reached {}
                foreach load [net_loads $net] { lappend reached [$load getInst] }
            } else {
                set driver [net_driver $net]
                if {$driver eq ""} continue
                set reached [list [$driver getInst]]
            }
            foreach inst $reached {
                set master [$inst getMaster]
                if {[$master isBlock] || [$master isSequential]} continue
                if {![is_repeater $inst]} { return 1 }
                foreach other [$inst getITerms] {
                    if {[$other getNet] eq "NULL"} continue
                    if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return 0
}

# cones by lane pin, with the x they move to
set owner [dict create]
set target [dict create]
set halfway 0
foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "ddc_lane"} continue
    foreach iterm [$lane getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![string match ctl_* $pin_name]} continue
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set cone [pin_cone $iterm]
        set cone_x $pin_x
        dict for {name inst} $cone {
            if {[[$inst getMaster] isSequential] && [far_side_logic $inst [$iterm isOutputSignal]]} {
                set cone_x [expr {($pin_x + [lindex [$inst getLocation] 0]) / 2}]
                incr halfway
                break
            }
        }
        dict for {name inst} $cone {
            if {[dict exists $owner $name] && [dict get $owner $name] ne [$lane getName]} {
                dict set owner $name shared
                continue
            }
            dict set owner $name [$lane getName]
            dict lappend target $name $cone_x
        }
    }
}
utl::info FLW 138 "$halfway lane pins with logic beyond their register, whose cells go half way"

# targets in the south band, one column of rows every 2 um
set row_height [ord::microns_to_dbu 0.27]
set column [ord::microns_to_dbu 2.0]
set halo [ord::microns_to_dbu 1.0]
set core [$block getCoreArea]
set columns [dict create]
foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "ddc_lane"} continue
    set lane_box [$lane getBBox]
    set count 0
    dict for {name lane_name} $owner {
        if {$lane_name ne [$lane getName]} continue
        set xs [dict get $target $name]
        set x [expr {[tcl::mathfunc::min {*}$xs] / 2 + [tcl::mathfunc::max {*}$xs] / 2}]
        set x [expr {max([$core xMin], min([$core xMax] - $column, $x))}]
        set key [expr {$x / $column}]
        dict incr columns $key
        set depth [dict get $columns $key]
        set y [expr {[$lane_box yMin] - $halo - $depth * $row_height}]
        set inst [$block findInst $name]
        $inst setLocation [expr {$x - $x % [ord::microns_to_dbu 0.054]}] $y
        $inst setPlacementStatus PLACED
        incr count
    }
    utl::info FLW 136 "[$lane getName]: $count boundary cells moved"
}
set shared_count 0
dict for {name lane_name} $owner {
    if {$lane_name eq "shared"} { incr shared_count }
}
utl::info FLW 137 "$shared_count cells on the boundary of more than one lane left in place"
