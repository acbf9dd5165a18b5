# Every plain rising-edge flop becomes the scan flop of the same drive and
# threshold. scan_replace crashes on this kit, and swapMaster refuses masters
# with other pins, so each flop is rebuilt under its own name. SI stays open
# until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
if {[llength $plain]} {
    utl::error FLW 20 "flops without a scan twin: [lrange $plain 0 9]"
}
utl::info FLW 21 "$swapped flops swapped for scan flops"

# The scan outputs come tied low from synthesis. Their buffers and ties go
# now, while no other tool holds them, and the chains take the ports over
# after placement.
for {set index 0} {$index < 10} {incr index} {
    set port [$block findBTerm "scan_out\[$index\]"]
    set net [$port getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            set next [[$driver findITerm A] getNet]
        } elseif {[string match TIE* $master]} {
            set next "NULL"
        } else {
            utl::error FLW 22 "[$port getName] is driven by [$driver getName], not by a constant"
        }
        odb::dbInst_destroy $driver
        if {$net ne [$port getNet] && [llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
        if {$next eq "NULL" || [llength [$next getITerms]] > 1} break
        set net $next
    }
}
