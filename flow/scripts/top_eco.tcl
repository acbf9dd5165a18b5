source flow/scripts/common.tcl
source flow/scripts/top_libs.tcl
# The ECO runs in two passes, the second on the first one's routes and
# parasitics, because the new cells' nets are timed without parasitics until
# they are routed (EST-0027): run top-13's single pass read +7.8 ps of setup
# after its repair and -72.1 ps once its nets were routed and extracted.
set eco_input 5_route
set eco_output 6_eco
if {[info exists ::env(FLOW_ECO_PASS)]} {
    lassign $::env(FLOW_ECO_PASS) eco_input eco_output
}
set input $::env(FLOW_DIR)/$eco_input.odb
set ::clock_tree_built 1
source flow/scripts/read_design.tcl
set_propagated_clock [all_clocks]

source flow/scripts/top_lane_margins.tcl

# hold margin behind the lanes
# The lanes' fast view moves each output arc to the lane's earliest arrival
# by one shift for every load, and run top-16's ninth pass found 62
# endpoints behind the lanes below 20 ps of hold after the eighth had taken
# them to 15 ps. In this session the registers that a lane output reaches
# take 5 ps more hold uncertainty than the SDC's 8 ps, so that the ECO's hold
# margin leaves 5 ps more on them. The earlier stages leave this out: on
# run top-19's tree it took 1,800 more hold buffers into the south band,
# whose first global route was still in its congestion iterations after an
# hour (run top-18's had none).
set lane_outputs [get_pins -of_objects [get_cells u_lane*] -filter "direction == output"]
set lane_loads {}
foreach path_end [find_timing_paths -path_delay min -through $lane_outputs -group_path_count 100000 -endpoint_path_count 1] {
    lappend lane_loads [get_cells -of_objects [get_property $path_end endpoint]]
}
set_clock_uncertainty -hold [expr {8 + 5}] [get_pins -of_objects $lane_loads -filter "is_clock"]
utl::info FLW 131 "[llength $lane_loads] registers behind the lanes with 5 ps more hold uncertainty"

# extracted parasitics of the routed top, each corner read on its own
# (extract_parasitics in the session annotated one corner only: run top-11's
# route report read +167.4 ps of setup, which its SPEF read per corner put at
# 33 failing endpoints)
foreach corner $corners {
    read_spef -corner $corner $build/$eco_input.spef
}
# nets whose routes miss a load
# The parasitics reach every load of a routed net. A driver that the SPEF
# leaves partly unannotated has an open route (run top-14's second pass left
# two, into _58932_), so its net is routed again below.
set open_nets [dict create]
set annotation $build/reports/${eco_output}_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set partial 0
foreach line [split [read $channel] "\n"] {
    if {[string match "Found * partially unannotated drivers." $line]} { set partial 1; continue }
    if {[string match "Found *" $line]} { set partial 0; continue }
    if {$partial && [regexp {^ (\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            utl::error FLW 109 "no single pin named $name in $annotation"
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict set open_nets [$net getName] $net
    }
}
close $channel

# The router can leave a few violations after its last call (run top-15's
# fourth pass: three spacing markers of net10894 against lane 0's
# obstruction), so the nets that the last pass's report names are routed
# again as well.
set drc_input $build/reports/${eco_input}_drc.rpt
if {[file exists $drc_input]} {
    set channel [open $drc_input]
    foreach line [split [read $channel] "\n"] {
        if {![string match *srcs:* $line]} continue
        foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
            set net [[ord::get_db_block] findNet $name]
            if {$net ne "NULL"} { dict set open_nets $name $net }
        }
    }
    close $channel
}
utl::info FLW 110 "[dict size $open_nets] nets with open routes or routing violations"

set stage ${eco_output}_before
source flow/scripts/top_routed_report.tcl
source flow/scripts/top_clock_points.tcl
report_clock_points $build/reports/${eco_output}_before_clock_points.rpt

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

# 1. regional gate clock pins
# The eleven gate clock pins (the top's gate copies and the lanes' clk_core
# pins) are to lie within 30 ps at the slow corner. The cells that serve a
# single pin (its tap buffer and pads) are moved to SLVT where the pin is
# late and to RVT where it is early, one cell a round, until the pins lie
# within 24 ps or no cell is left to swap.
proc gate_pin_iterms {} {
    set iterms {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "ddc_lane"} {
            lappend iterms [$inst findITerm clk_core]
        } elseif {[string match ICG* $master]} {
            lappend iterms [$inst findITerm CLK]
        }
    }
    return $iterms
}

# The buffers between a pin and the first net with more than one load.
proc single_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        set loads 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
            if {[$other isInputSignal]} { incr loads }
        }
        if {$driver eq "" || $loads != 1} break
        if {![string match BUF* [[$driver getMaster] getName]]} break
        lappend chain [get_cells [$driver getName]]
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

proc gate_pin_times {} {
    sta::worst_slack -max
    set times {}
    foreach iterm [gate_pin_iterms] {
        lappend times [list $iterm [points_arrival_ps [points_sta_pin $iterm]]]
    }
    return [lsort -real -index 1 $times]
}

for {set round 0} {$round < 24} {incr round} {
    set times [gate_pin_times]
    lassign [lindex $times 0] early_pin early
    lassign [lindex $times end] late_pin late
    utl::info FLW 82 [format "gate pins round %d: %.1f to %.1f ps" $round $early $late]
    if {$late - $early <= 24.0} break
    set changed 0
    foreach cell [single_chain $late_pin] {
        if {[swap_threshold $cell SL]} { set changed 1; break }
    }
    if {!$changed} {
        foreach cell [single_chain $early_pin] {
            if {[swap_threshold $cell R]} { set changed 1; break }
        }
    }
    if {!$changed} break
    dict incr swapped clock
}

# 2. setup and hold
# A cell on a setup path under 5 ps (the margin of repair_timing below) goes
# to SLVT unless its hold slack is under 10 ps; a cell on a failing hold path
# goes to RVT unless its setup slack is under 30 ps. Clock cells are left
# alone here. The swaps leave repair_timing as little as they can: its
# threshold swap on the path into u_lane3/ctl_skew[10] stopped run top-16's
# eighth pass twice with signal 11 in the global router's net callback
# (GlobalRouter::addDirtyNet, from dbInst::swapMaster), and a session with
# only the seventh pass's database, the lanes' margin, repair_design and
# repair_timing stopped the same way.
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
swap_rounds
utl::info FLW 84 [format "threshold swaps: %d clock, %d setup, %d hold" \
    [dict get $swapped clock] [dict get $swapped setup] [dict get $swapped hold]]

# 3. cells added on the routed top
# Threshold swaps leave what needs new cells: ports with no buffer, slew and
# load misses, hold misses in the functional mode and at the scan inputs in
# the shift mode. The new cells are placed with every other cell locked
# around the legalisation. The nets whose cells changed lose their wires, a
# net with no route guide gets guides over its pins' box, and the detailed
# router completes them on the routed top.
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}
set before [cell_state]
set hold_buffer BUFx2_ASAP7_75t_R

# nets that are joined or rerouted by the steps below, beside those of
# changed cells, by name: a later buffer removal can delete a net that an
# earlier one joined, so each is looked up again before routing
set rerouted_nets [dict create]

# trunk spacing
# The trunk rule's wires are three times the minimum width on M6 and M7, and
# the spacing table of both layers asks 0.072 um beside a wire over 0.033 um
# wide. The rule's double spacing is 0.064 um, and the router took it for the
# whole requirement: run top-15 left net10825 on M6 0.064 um from
# clk_cfg_root over 3.4 um, which sign-off's routing check marked twice. The
# rule's spacing is raised to the table's value, and every signal wire on the
# trunk's layers closer than that to a trunk wire loses its route.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set trunk_rule [$block findNonDefaultRule trunk]
if {$trunk_rule eq "NULL"} {
    utl::error FLW 121 "no trunk rule in $input"
}
set trunk_spacing [dict create]
foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set rule [$trunk_rule getLayerRule $layer]
    if {$rule eq "NULL"} {
        utl::error FLW 122 "the trunk rule has no $layer_name width"
    }
    set required [$layer getSpacing [$rule getWidth] [ord::microns_to_dbu 1000]]
    if {[$rule getSpacing] < $required} {
        utl::info FLW 123 "trunk rule spacing on $layer_name raised from [$rule getSpacing] to $required"
        $rule setSpacing $required
    }
    dict set trunk_spacing $layer_name $required
}

# rectangles of a net's wires on the given layers
proc wire_rects {net layers} {
    set rects {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            set layer_name [[$shape getTechLayer] getName]
            if {$layer_name ni $layers} continue
            lappend rects [list $layer_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $rects
}

set trunk_rects {}
set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    foreach rect [wire_rects $net {M6 M7}] {
        lappend trunk_rects $rect
        lassign $rect -> a b c d
        set x0 [expr {min($x0, $a)}]; set y0 [expr {min($y0, $b)}]
        set x1 [expr {max($x1, $c)}]; set y1 [expr {max($y1, $d)}]
    }
}
if {![llength $trunk_rects]} {
    utl::error FLW 124 "no trunk wires on M6 or M7 in $input"
}
# Candidate nets have a pin within 20 um of the trunk's wires.
set reach [ord::microns_to_dbu 20]
set trunk_neighbours 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    set near 0
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {[$box xMax] >= $x0 - $reach && [$box xMin] <= $x1 + $reach \
                && [$box yMax] >= $y0 - $reach && [$box yMin] <= $y1 + $reach} { set near 1; break }
    }
    if {!$near} continue
    set close 0
    foreach rect [wire_rects $net {M6 M7}] {
        lassign $rect layer_name a b c d
        foreach trunk $trunk_rects {
            lassign $trunk trunk_layer e f g h
            if {$trunk_layer ne $layer_name} continue
            set dx [expr {max(0, max($a, $e) - min($c, $g))}]
            set dy [expr {max(0, max($b, $f) - min($d, $h))}]
            if {hypot($dx, $dy) < [dict get $trunk_spacing $layer_name]} { set close 1; break }
        }
        if {$close} break
    }
    if {$close} {
        utl::info FLW 125 "[$net getName] runs closer to a trunk wire than the spacing table allows: routed again"
        dict set rerouted_nets [$net getName] 1
        incr trunk_neighbours
    }
}
utl::info FLW 126 "$trunk_neighbours nets too close to the trunk"

set eco_count 0

# A chain of count buffers ahead of a load pin, placed at the pin. The
# buffers are made in the database: the resizer's insert_buffer stopped run
# top-16's ninth pass with signal 11 in the global router's net callback.
proc buffer_ahead {pin count} {
    global hold_buffer eco_count
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $hold_buffer]
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    for {set k 0} {$k < $count} {incr k} {
        while {[$block findInst eco_hold_$eco_count] ne "NULL" || [$block findNet eco_hold_${eco_count}_net] ne "NULL"} {
            incr eco_count
        }
        set net [$iterm getNet]
        set buffer [odb::dbInst_create $block $master eco_hold_$eco_count]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        set buffer_net [odb::dbNet_create $block eco_hold_${eco_count}_net]
        $iterm disconnect
        $iterm connect $buffer_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffer_net
        incr eco_count
    }
}

# 3a. ports
# Placement gives every port its buffer once the chains are stitched; this
# finds any that repair took away since.
source flow/scripts/top_port_buffers.tcl

# 3b. slew, load and setup, on the extracted parasitics
# Run top-13's global route left nets detoured around congestion (770 ps of
# wire on one net into lane 3): buffered, they are routed again inside their
# pins' box.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
# The resizer's timing repair starts the global router's view of the nets on
# its own, and on some routed databases that view lacks a net: the first
# cell swap on it then stops the session with signal 11 in
# GlobalRouter::addDirtyNet (run top-16's eighth and ninth passes, and the
# sixth pass of the make rebuild from run top-15's route, on the path from
# u_lane3/acc_data[21] into u_estimator/acc_q[165]). Started explicitly
# here, the incremental router reads every net first, and the same session
# on the same database swapped 20 cells without a fault. repair_design stays
# ahead of it, since under the incremental router it builds each net's
# parasitics from the stored guides and stopped on a net whose guides reach
# one of its 26 pins (RSZ-0074). The router is never ended: the stage makes
# its own guides for the nets it routes again.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -skip_last_gasp -skip_buffer_removal
set_case_analysis 0 [get_ports {scan_en test_mode}]

# long wires and useful skew, after the first pass, on its routes
if {$eco_input ne "5_route"} {
    source flow/scripts/top_eco_wires.tcl
    source flow/scripts/top_eco_skew.tcl
}

# 3c. functional hold
proc endpoint_setup_ps {pin} {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} { return 1e9 }
    return $slack
}
proc repair_hold_by_buffers {label paths_command {margin 0.0}} {
    set inserted 0
    for {set round 0} {$round < 3} {incr round} {
        set failing [{*}$paths_command]
        utl::info FLW 88 "$label round $round: [llength $failing] hold endpoints below $margin ps"
        # The endpoints are read off the paths before any other query, since
        # a timing update frees the paths.
        set ends {}
        foreach path_end $failing {
            lappend ends [list [get_property $path_end endpoint] [get_property $path_end slack]]
        }
        set repairs {}
        foreach end $ends {
            lassign $end pin slack
            if {[get_property $pin is_port]} continue
            if {[endpoint_setup_ps $pin] < 60.0} {
                utl::warn FLW 89 "hold endpoint [get_full_name $pin] keeps its miss: setup slack under 60 ps"
                continue
            }
            # about 9 ps a buffer at FF
            lappend repairs [list $pin [expr {int(ceil(($margin - $slack) / 9.0))}]]
        }
        if {![llength $repairs]} break
        foreach repair $repairs {
            buffer_ahead {*}$repair
            incr inserted [lindex $repair 1]
        }
    }
    return $inserted
}
set functional_hold [repair_hold_by_buffers "functional hold" \
    {find_timing_paths -path_delay min -slack_max 0 -group_path_count 2000 -endpoint_path_count 1}]
utl::info FLW 90 "$functional_hold functional hold buffers inserted"
# Paths from the lanes keep 5 ps more, in the hold uncertainty of their
# registers (flow/scripts/top_lane_margins.tcl), so this step and the removal
# below read 15 ps on them as 20.
proc lane_hold_paths {} {
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -slack_max 15 -group_path_count 5000 -endpoint_path_count 1] {
        set start [get_property $path_end startpoint]
        if {![get_property $start is_port] && [string match u_lane? [get_full_name [$start instance]]]} {
            lappend paths $path_end
        }
    }
    return $paths
}
set lane_hold [repair_hold_by_buffers "functional hold from the lanes" lane_hold_paths 15.0]
utl::info FLW 102 "$lane_hold functional hold buffers inserted behind the lanes"

# 3d. shift-mode hold at the scan inputs
# The flow's SDC bounds scan_in without a hold check. The shift mode drives it
# with no minimum delay against the clock at the registers' mean arrival, so
# a scan input that reaches its first flop quickly misses hold there (run
# top-11: 15 endpoints, -87.9 ps at SS). That mode's input delays are set for
# this round and taken back after it. scan_en and test_mode are left free
# rather than held at 1: with a clock gate's SE held at 1, OpenSTA passes no
# clock edge through the gate, so the gated flops behind the first scan flops
# were unclocked here and run top-13 kept four misses of -55.7 ps that
# signoff times (its shift mode does pass the edge). A 10 ps margin covers
# the reroute of the buffers.
unset_case_analysis [get_ports {scan_en test_mode}]
unset_path_exceptions -hold -from [get_ports scan_in*]
for {set chain 0} {$chain < 56} {incr chain} {
    if {$chain == 54} {
        set reference [at_mean_arrival clk_cfg]
    } elseif {$chain < 40 && $chain % 10 == 0} {
        set reference [at_mean_arrival clk_sub[expr {$chain / 10}]]
    } else {
        set reference [at_mean_arrival clk_core]
    }
    set_input_delay {*}$reference -min 0 [get_ports "scan_in\[$chain\]"]
}
set scan_hold [repair_hold_by_buffers "shift hold" \
    [list find_timing_paths -path_delay min -from [get_ports scan_in*] -slack_max 10 -group_path_count 500 -endpoint_path_count 1] 10.0]
utl::info FLW 93 "$scan_hold shift-mode hold buffers inserted at the scan inputs"
unset_input_delay -min [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# 3e. hold buffers beyond their margin
# Each pass adds hold buffers on the timing of its time, and later passes
# and the moved lane views left some of them with more hold slack than they
# need (run top-15: 535 of 3,907 over 30 ps). A buffer leaves when every
# load keeps its hold margin of 15 ps without it (20 ps behind the lanes, by
# their registers' hold uncertainty).
# Its loads join its input net, which is routed again. Until then the loads
# have no parasitics, so the timing reads them at the driver's output: the
# arrival that a load loses is taken the same way, from the driver's output
# to the load, which counts the wires on both sides of the buffer as lost
# (run top-15, trial of this step: the buffer's own delay alone left hold at
# -15.7 ps). The buffers are taken from the largest slack down, with the
# timing updated after each. On run top-15's last pass, margins of 20, 15
# and 10 ps took 100, 308 and 677 buffers and left the worst hold at +2.5,
# +2.5 and -7.9 ps.
# The step comes after every repair, so that no cell is swapped or made
# after it. The buffers are removed in the database: the resizer's
# remove_buffers stopped run top-16's eighth pass with signal 11 in the
# global router's net callback, as its threshold swap had. The joined nets
# are kept by name, since a later removal up the same chain deletes the net
# that an earlier one joined: kept as objects, the deleted nets were read
# again, and that pass stopped after its last report with a Tcl error that
# no command of the script could give.
proc pin_min_arrival {pin} {
    set arrival ""
    foreach rf {rise fall} {
        set value [get_property $pin arrival_min_$rf]
        if {$value eq "" || $value eq "INF" || $value eq "-INF"} continue
        if {$arrival eq "" || $value < $arrival} { set arrival $value }
    }
    return $arrival
}
proc pin_hold_slack {pin} {
    set slack [get_property $pin slack_min]
    if {$slack eq "INF"} { return "" }
    return $slack
}
# Only the first pass removes them. The second pass's removals gain no
# timing and each is a net to route again: run top-21's second pass removed
# 62, and its detailed route then stopped twice on scan-enable pins without
# an access point (DRT-1231) and ended at 4,090 violations that ten more
# iterations left unchanged.
set candidates {}
foreach cell [expr {$eco_input eq "5_route" ? [get_cells -quiet {hold* eco_hold*}] : {}}] {
    if {![string match BUF* [get_property $cell ref_name]]} continue
    set slack [pin_hold_slack [get_pins -of_objects $cell -filter "direction == output"]]
    if {$slack eq "" || $slack < 15.0} continue
    lappend candidates [list [get_full_name $cell] $slack]
}
set removed_hold 0
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    set name [lindex $candidate 0]
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]] \
            || [llength [$input_net getBTerms]] || [$input_net isSpecial] || [$input_net getSigType] eq "CLOCK"} continue
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/A]] -filter "direction == output"]
    if {[llength $drivers] != 1} continue
    set driver_arrival [pin_min_arrival [lindex $drivers 0]]
    if {$driver_arrival eq ""} continue
    set loads {}
    set keeps 1
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] {
        lappend loads [sta::sta_to_db_pin $pin]
        set slack [pin_hold_slack $pin]
        set arrival [pin_min_arrival $pin]
        if {$slack eq "" || $arrival eq ""} { set keeps 0; break }
        set left [expr {$slack - ($arrival - $driver_arrival)}]
        if {$left < 15.0} { set keeps 0; break }
    }
    if {!$keeps || ![llength $loads]} continue
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
    }
    if {[$output_net getWire] ne "NULL"} { odb::dbWire_destroy [$output_net getWire] }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    dict set rerouted_nets [$input_net getName] 1
    incr removed_hold
}
utl::info FLW 127 "$removed_hold hold buffers over their margin removed"

set after [cell_state]
set added [expr {[dict size $after] - [dict size $before]}]
set touched [dict create]
set block [ord::get_db_block]
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
foreach name [concat [dict keys $open_nets] [dict keys $rerouted_nets]] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
utl::info FLW 91 "eco: $added cells added, [dict size $touched] nets to route again"

if {[dict size $touched]} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] \
                && [dict get $before [$inst getName]] eq [dict get $after [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    # New and resized cells keep one site free on either side, so that the
    # legaliser does not close them up against a locked neighbour whose pins
    # then lose their access points (run top-28's second pass: DRT-1231 on
    # u_x_exchange/send_q[16]/SE, and a route that stalled at 1,488
    # violations in the south band).
    set padded 0
    dict for {name state} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        dpl::set_padding_inst $inst 1 1
        incr padded
    }
    utl::info FLW 141 "$padded new or changed cells placed with one free site on either side"
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    set changed $touched

    # The neighbours of new and moved cells can lose their pins' access
    # points (DRT-1231 in run top-11's ECO), so the nets of every cell within
    # 0.5 um of them in the same row are routed again as well.
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set reach [ord::microns_to_dbu 0.5]
    set neighbours 0
    dict for {name state} [cell_state] {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
        set box [[$block findInst $name] getBBox]
        if {![dict exists $rows [$box yMin]]} continue
        foreach entry [dict get $rows [$box yMin]] {
            lassign $entry x0 x1 other
            if {$x1 < [$box xMin] - $reach || $x0 > [$box xMax] + $reach} continue
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
                dict set touched [$net getName] $net
                incr neighbours
            }
        }
    }
    utl::info FLW 100 "$neighbours nets of neighbouring cells routed again"

    # Guides on M2 and M3 serve a short net. A net longer than 20 um gets M4
    # and M5 as well, so that it does not cross the strip on the lower layers.
    # The box spans the net's pins, never its cells: a lane's outline in it
    # gave the router one worker over the lane (run top-15's first fourth
    # pass: signal 11 in DRT at 41 GB). Narrower guides, an L from the driver
    # to each load, left 251 violations after ten iterations where the box
    # had left 4.
    set tech [ord::get_db_tech]
    set gcell [ord::microns_to_dbu 4.32]
    set die [$block getDieArea]
    set guided 0
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        if {![dict exists $changed $name] && [llength [$net getGuides]]} continue
        $net clearGuides
        set boxes {}
        foreach iterm [$net getITerms] {
            lappend boxes [$iterm getBBox]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                lappend boxes [$bpin getBBox]
            }
        }
        if {![llength $boxes]} continue
        set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
        foreach b $boxes {
            set x0 [expr {min($x0, [$b xMin])}]; set y0 [expr {min($y0, [$b yMin])}]
            set x1 [expr {max($x1, [$b xMax])}]; set y1 [expr {max($y1, [$b yMax])}]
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
        incr guided
    }
    utl::info FLW 94 "$guided nets given new route guides"
    # The router can stop with DRT-1231 on a pin next to a new cell, on a net
    # that was not touched: that net loses its wires too, and the route runs
    # again.
    # The router's eleventh iteration on a routed top ran single-threaded
    # past 40 GB and stopped with signal 11 (run top-15, first fourth pass),
    # so each call ends after ten iterations and the route is called again
    # while violations are left.
    set drc_report $build/reports/${eco_output}_drc.rpt
    set calls 0
    set last_violations -1
    set violations 0
    for {set attempt 0} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1} message]
        set route_output [utl::teeStringEnd]
        if {!$failed} {
            incr calls
            set channel [open $drc_report]
            set violations [regexp -all -line {violation type} [read $channel]]
            close $channel
            utl::info FLW 120 "detailed route call $calls: $violations violations left"
            if {$violations == 0 || $calls >= 3 || ($calls > 1 && $violations == $last_violations)} break
            set last_violations $violations
            continue
        }
        if {$attempt >= 6 || ![string match *DRT-1231* $message]} {
            utl::error FLW 97 "detailed route of the ECO failed: $message"
        }
        # The pin is read from the router's output, which the session keeps
        # beside the log: the log file did not yet hold the line when the
        # error returned (the make rebuild's second pass found no pin there),
        # and the error itself carries only the message's number. The pin's
        # name follows the last divider; the cell's name is looked up as the
        # router writes it (u_x_exchange\/to_lane\[1\]..., as the database
        # names that cell) and with its dividers unescaped.
        set pin_name ""
        regexp {DRT-1231\] Pin (\S+) does not have access point} $route_output -> pin_name
        set cut [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$cut - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\/ /} $inst_name]]
        }
        if {$pin_name eq "" || $inst eq "NULL"} {
            utl::error FLW 98 "DRT-1231 on a pin of no cell found in the database ($pin_name)"
        }
        set net [[$inst findITerm [string range $pin_name [expr {$cut + 1}] end]] getNet]
        utl::warn FLW 99 "no access point at $pin_name: net [$net getName] is routed again"
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    # full route on new global routes
    # After DRT-1231 the calls on the touched nets can stall: run top-21's
    # second pass stayed at 4,090 violations, 2,184 of them shorts, through
    # three iterations that took no time. Every signal wire is then destroyed
    # and the top is routed again from a new global route, as the route stage
    # does. The stored guides no longer fit the cells that two passes moved
    # and added: run top-28's full route on them was at 1,602 violations
    # after its last iteration, in the south band below lane 1, where its
    # route stage had converged to none from the global route's guides.
    # The clock nets keep their wires, so that the tree's latencies stay as
    # the passes timed them: a trial on that database that routed the clock
    # nets again as well came out clean, but read -40.3 ps of hold at FF on
    # scan paths between lane 1's control registers, whose clock arrivals
    # then lay 100 ps apart (the first pass had ended at +1.5 ps of hold).
    if {$violations > 0} {
        utl::warn FLW 139 "$violations violations left after the ECO's route: every signal net but the clock nets is routed again"
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        set_global_routing_layer_adjustment M2-M5 0.20
        set_global_routing_layer_adjustment M6-$top_layer 0.10
        global_route -congestion_iterations 20 -allow_congestion \
            -congestion_report_file $build/reports/${eco_output}_congestion.rpt
        detailed_route -output_drc $drc_report -verbose 1
        set channel [open $drc_report]
        set violations [regexp -all -line {violation type} [read $channel]]
        close $channel
        utl::info FLW 140 "full route: $violations violations left"
    }
    check_antennas -report_file $build/reports/${eco_output}_antennas.rpt

    set fill_cells {}
    foreach threshold {L R SL} {
        foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill_cells ${size}_ASAP7_75t_$threshold
        }
    }
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
}

write_db $build/$eco_output.odb

# The routed nets changed, so the parasitics are extracted again, each corner
# read on its own.
if {[dict size $touched]} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $build/$eco_output.spef
    foreach corner $corners {
        read_spef -corner $corner $build/$eco_output.spef
    }
} else {
    file copy -force $build/$eco_input.spef $build/$eco_output.spef
}

# 4. threshold swaps on the pass's own routes
# The route moves the wires of every net it touches, and a full route on new
# global routes moves them all, so the swaps of step 2 run once more on the
# pass's extraction. A swap keeps the cell's footprint and pins, so the
# routes and the parasitics stay valid, and the database is written again.
set swapped [dict create clock 0 setup 0 hold 0]
swap_rounds
utl::info FLW 142 [format "threshold swaps on the routed pass: %d setup, %d hold" \
    [dict get $swapped setup] [dict get $swapped hold]]
if {[dict get $swapped setup] + [dict get $swapped hold]} {
    write_db $build/$eco_output.odb
}

set stage $eco_output
source flow/scripts/top_routed_report.tcl
source flow/scripts/top_report.tcl
report_clock_points $build/reports/${eco_output}_clock_points.rpt
report_clock_skew > $build/reports/${eco_output}_skew.rpt

# open routes after the last pass
# No later pass would route them again, so the stage stops on them.
if {$eco_output eq "6_eco"} {
    set annotation $build/reports/6_eco_annotation_after.rpt
    report_parasitic_annotation -report_unannotated > $annotation
    set channel [open $annotation]
    set text [read $channel]
    close $channel
    if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        utl::error FLW 111 "no count of partly unannotated drivers in $annotation"
    }
    if {$partial > 0} {
        utl::error FLW 112 "$partial nets left with open routes after the last pass, see $annotation"
    }
}
