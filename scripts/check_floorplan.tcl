# usage: LEVEL=ddc_lane DATABASE=build/ddc_lane/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

set level $::env(LEVEL)
set database $::env(DATABASE)

# targets by level
set targets {
    ddc_lane {
        utilisation 54.0
        top_layer M5
        chains {0 clk_sub 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core 6 clk_core 7 clk_core 8 clk_core 9 clk_core}
        sides {north {clk_sub rst_sub_n sub_data* sub_valid} south {*}}
    }
    fulda_ddc {
        utilisation 52.0
        top_layer M7
        chains {40 clk_core 41 clk_core 42 clk_core 43 clk_core 44 clk_core 45 clk_core 46 clk_core 47 clk_core 48 clk_core 49 clk_core 50 clk_core 51 clk_core 52 clk_core 53 clk_core 54 clk_cfg 55 clk_core}
        sides {north {clk_core clk_cfg rst_core_n clk_sub* rst_sub* sub*} south {out_*} west {s_axi_* rst_cfg_n scan_* test_mode}}
    }
}
if {![dict exists $targets $level]} {
    puts "ERROR: LEVEL is ddc_lane or fulda_ddc, not $level"
    exit 2
}
set target [dict get $targets $level]
set longest_chain 600
set widest_channel 12.0
set lane_orients {R0 MY}
set sram_orients {R0 MY}
set sram_master fakeram_256x128
set lane_master ddc_lane

if {![file exists $database]} {
    puts "ERROR: $database does not exist"
    exit 2
}
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    puts "ERROR: $database holds [$block getName], not $level"
    exit 2
}

# A failed item whose key (check_floorplan.LEVEL.ITEM) stands in signoff/pending counts as open, not failed.
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*(check_floorplan\.\S+)} $line -> key]} {
            lappend pending $key
        }
    }
    close $file
}

set counts {pass 0 fail 0 open 0}
proc item {name passed text} {
    global level pending counts
    set key check_floorplan.$level.$name
    if {$passed} {
        set status PASS
        dict incr counts pass
    } elseif {$key in $pending} {
        set status OPEN
        dict incr counts open
    } else {
        set status FAIL
        dict incr counts fail
    }
    puts "$status $name: $text"
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc box_text {box} {
    return [format "(%.2f %.2f %.2f %.2f)" {*}[lmap value $box {microns $value}]]
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

proc area {box} {
    lassign $box x1 y1 x2 y2
    return [expr {double($x2 - $x1) * ($y2 - $y1)}]
}

set die [corners [$block getDieArea]]
set core [corners [$block getCoreArea]]
set srams {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# placement status
set unplaced {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
}
item placed [expr {[llength $unplaced] == 0}] \
    "[llength $unplaced] of [llength [$block getInsts]] instances unplaced [lrange $unplaced 0 4]"

# utilisation
# The top counts its own cells and the memories over the core less the lane blocks.
# Fill and decap cells are left out: the routed database holds them (90.7% of the top
# with them at run top-16's final stage).
set used 0.0
set free [area $core]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getName] eq $lane_master} {
        set free [expr {$free - $area}]
    } else {
        set used [expr {$used + $area}]
    }
}
set utilisation [expr {100.0 * $used / $free}]
set limit [dict get $target utilisation]
item utilisation [expr {$utilisation <= $limit}] [format "%.1f%% (at most %.1f%%)" $utilisation $limit]

# macros inside the core, apart, fixed and upright
set faults {}
lassign $core core_x1 core_y1 core_x2 core_y2
foreach inst $macros {
    set box [corners [$inst getBBox]]
    lassign $box x1 y1 x2 y2
    if {$x1 < $core_x1 || $y1 < $core_y1 || $x2 > $core_x2 || $y2 > $core_y2} {
        lappend faults "[$inst getName] [box_text $box] leaves the core [box_text $core]"
    }
    if {![$inst isFixed]} {
        lappend faults "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    set orients [expr {[[$inst getMaster] getName] eq $sram_master ? $sram_orients : $lane_orients}]
    if {[$inst getOrient] ni $orients} {
        lappend faults "[$inst getName] is [$inst getOrient], not [join $orients { or }]"
    }
    foreach other $macros {
        if {[$inst getName] < [$other getName] && [overlap $box [corners [$other getBBox]]] > 0} {
            lappend faults "[$inst getName] overlaps [$other getName]"
        }
    }
}
item macros [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : "[llength $macros] macros inside the core, apart, fixed, R0 or MY"}]

# keep-outs around the memories
set faults {}
set halos {}
foreach inst $srams {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend faults "[$inst getName] has no halo"
        continue
    }
    lassign [corners [$inst getBBox]] x1 y1 x2 y2
    set keep_out [list [expr {$x1 - [$halo xMin]}] [expr {$y1 - [$halo yMin]}] [expr {$x2 + [$halo xMax]}] [expr {$y2 + [$halo yMax]}]]
    lappend halos [format "%.2f" [microns [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]]]
    foreach other [$block getInsts] {
        if {![[$other getMaster] isBlock] && [$other isPlaced] && [overlap $keep_out [corners [$other getBBox]]] > 0} {
            lappend faults "[$other getName] lies in the keep-out of [$inst getName]"
        }
    }
}
if {[llength $srams] == 0} {
    item keep_outs 1 "no memory at this level"
} else {
    item keep_outs [expr {[llength $faults] == 0}] \
        [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : "halos of [lsort -unique $halos] um, no cell inside"}]
}

# pin sides by port prefix
proc side_of {box die} {
    lassign $box x1 y1 x2 y2
    lassign $die die_x1 die_y1 die_x2 die_y2
    set gaps [list north [expr {$die_y2 - $y2}] south [expr {$y1 - $die_y1}] west [expr {$x1 - $die_x1}] east [expr {$die_x2 - $x2}]]
    set nearest {}
    set least {}
    foreach {side gap} $gaps {
        if {$least eq "" || $gap < $least} {
            set least $gap
            set nearest $side
        }
    }
    return $nearest
}

set faults {}
set sides [dict get $target sides]
set placed_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set wanted ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {$wanted eq "" && [string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        lappend faults "$name is not placed"
        continue
    }
    incr placed_pins
    set box [corners [[lindex $bpins 0] getBBox]]
    set side [side_of $box $die]
    set x [microns [expr {([lindex $box 0] + [lindex $box 2]) / 2}]]
    if {$side ne $wanted} {
        lappend faults "$name is on the $side edge, not $wanted"
    }
    if {$level eq "fulda_ddc"} {
        set die_middle [microns [expr {([lindex $die 0] + [lindex $die 2]) / 2}]]
        set die_width [microns [expr {[lindex $die 2] - [lindex $die 0]}]]
        if {[regexp {^(?:sub|clk_sub|rst_sub)(\d)} $name -> index]} {
            set lane [$block findInst u_lane$index]
            if {$lane eq "NULL"} {
                lappend faults "$name has no u_lane$index to stand above"
            } elseif {$x < [microns [[$lane getBBox] xMin]] || $x > [microns [[$lane getBBox] xMax]]} {
                lappend faults [format "%s at x = %.1f um is not above u_lane%s" $name $x $index]
            }
        }
        if {$name eq "clk_core" && abs($x - $die_middle) > 0.02 * $die_width} {
            lappend faults [format "clk_core at x = %.1f um is not in the middle (%.1f um)" $x $die_middle]
        }
        if {[string match out_* $name] && abs($x - $die_middle) > $die_width / 6} {
            lappend faults [format "%s at x = %.1f um is outside the middle third" $name $x]
        }
    }
}
item pins [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 4] {; }]" : "$placed_pins pins on their edges"}]

# channels between facing macros
# A gap that the placer fills with logic (a tenth of its area or more) is a placement region, not a channel.
proc cell_share {block gap} {
    set used 0.0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
            set used [expr {$used + [overlap $gap [corners [$inst getBBox]]]}]
        }
    }
    return [expr {$used / [area $gap]}]
}

set faults {}
set widths {}
foreach inst $macros {
    lassign [corners [$inst getBBox]] ax1 ay1 ax2 ay2
    foreach other $macros {
        lassign [corners [$other getBBox]] bx1 by1 bx2 by2
        if {$inst eq $other} {
            continue
        } elseif {$bx1 >= $ax2 && min($ay2, $by2) > max($ay1, $by1)} {
            set gap [list $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]]
        } elseif {$by1 >= $ay2 && min($ax2, $bx2) > max($ax1, $bx1)} {
            set gap [list [expr {max($ax1, $bx1)}] $ay2 [expr {min($ax2, $bx2)}] $by1]
        } else {
            continue
        }
        if {[area $gap] == 0} {
            continue
        }
        set between 0
        foreach third $macros {
            if {$third ne $inst && $third ne $other && [overlap $gap [corners [$third getBBox]]] > 0} {
                set between 1
            }
        }
        if {$between} {
            continue
        }
        lassign $gap x1 y1 x2 y2
        set width [microns [expr {min($x2 - $x1, $y2 - $y1)}]]
        if {$width <= $widest_channel} {
            lappend widths [format "%.1f" $width]
        } elseif {[cell_share $block $gap] < 0.1} {
            lappend faults [format "%s to %s: %.1f um" [$inst getName] [$other getName] $width]
        }
    }
}
if {[llength $macros] < 2} {
    item channels 1 "no channel at this level"
} else {
    item channels [expr {[llength $faults] == 0}] \
        [expr {[llength $faults] ? "wider than $widest_channel um: [join [lrange $faults 0 4] {; }]" : "channels of [lsort -real -unique $widths] um"}]
}

# routing layers
set tech [ord::get_db_tech]
set top_layer [$tech findLayer [dict get $target top_layer]]
set faults {}
set highest [$block getMaxRoutingLayer]
set setting [$tech findRoutingLayer $highest]
if {$setting eq "NULL" || [$setting getRoutingLevel] != [$top_layer getRoutingLevel]} {
    lappend faults "the flow routes up to [expr {$setting eq {NULL} ? {no layer} : [$setting getName]}]"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
                lappend faults "pin [$bterm getName] on [$layer getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
                lappend faults "[$net getName] has a wire on [$layer getName]"
                break
            }
        }
    }
}
item layers [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join [lrange [lsort -unique $faults] 0 4] "; "] : "pins, grid and routing setting within M1 to [$top_layer getName]"}]

# supplies
set faults {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
item supplies [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? "[llength $faults] supply pins on no supply net: [lrange $faults 0 4]" : "every supply pin on its net"}]

# scan chains
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB\d|CKINV)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The scan input pins or scan output ports that a net reaches through repeaters.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || $net in $seen} {
            continue
        }
        lappend seen $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_repeater $inst]} {
                lappend nets [output_net $inst]
            } elseif {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
                lappend found $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
    }
    return $found
}

proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            return ""
        }
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
    }
    return ""
}

set faults {}
set lengths {}
set chains [dict get $target chains]
if {$level eq "fulda_ddc"} {
    for {set lane 0} {$lane < 4} {incr lane} {
        for {set chain 0} {$chain < 10} {incr chain} {
            dict set chains [expr {10 * $lane + $chain}] u_lane$lane
        }
    }
}
dict for {chain clock} $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        lappend faults "scan_in\[$chain\] does not exist"
        continue
    }
    set loads [scan_loads [$port getNet]]
    set length 0
    set wrong {}
    while {1} {
        if {[llength $loads] == 0 && $length == 0} {
            lappend faults "chain $chain is not stitched"
            break
        } elseif {[llength $loads] != 1} {
            lappend faults "chain $chain forks or stops after $length flops ([llength $loads] scan loads)"
            break
        }
        set load [lindex $loads 0]
        if {[string match *BTerm* $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                lappend faults "chain $chain ends at [$load getName]"
            }
            break
        }
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} {
            if {[$inst getName] ne $clock} {
                lappend faults "chain $chain passes through [$inst getName], not $clock"
                break
            }
            regexp {\[(\d+)\]} [[$load getMTerm] getName] -> inner
            set outer [$inst findITerm "scan_out\[$inner\]"]
            set loads [scan_loads [expr {$outer eq "NULL" ? "NULL" : [$outer getNet]}]]
            continue
        }
        incr length
        if {$length > 100000} {
            lappend faults "chain $chain loops"
            break
        }
        set root [clock_root $inst]
        if {$root ne $clock && [llength $wrong] < 2} {
            lappend wrong "[$inst getName] on [expr {$root eq {} ? {no clock port} : $root}]"
        }
        set loads [scan_loads [output_net $inst]]
    }
    if {[llength $wrong]} {
        lappend faults "chain $chain holds flops of another clock than $clock: [join $wrong {, }]"
    }
    if {$length > $longest_chain} {
        lappend faults "chain $chain holds $length flops (at most $longest_chain)"
    }
    lappend lengths $length
}
item scan [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 4] {; }]" : "[dict size $chains] chains, longest [tcl::mathfunc::max {*}$lengths] flops of the block's own"}]

puts "check_floorplan $level: [dict get $counts pass] passed, [dict get $counts fail] failed, [dict get $counts open] open"
exit [expr {[dict get $counts fail] > 0}]
