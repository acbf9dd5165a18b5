# port buffers
# The names are numbered from the first free one, since placement and the ECO
# both run this.
proc free_buffer_name {prefix} {
    set block [ord::get_db_block]
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_${index}_net] ne "NULL"} {
        incr index
    }
    return ${prefix}_$index
}

# Every port meets a buffer first (run top-11 left 19 scan inputs straight on
# their first flops after repair).
set port_buffers 0
foreach port [get_ports * -filter "direction == input"] {
    set name [get_full_name $port]
    if {[string match clk_* $name]} continue
    set net [[sta::sta_to_db_port $port] getNet]
    if {$net eq "NULL"} continue
    set plain 1
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set plain 0 }
    }
    if {$plain} continue
    set bterm [sta::sta_to_db_port $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2000)}]
    set sta_net [get_nets -quiet [$net getName]]
    if {![llength $sta_net]} {
        utl::error FLW 95 "no timing net for port $name"
    }
    set name [free_buffer_name port_input]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $sta_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
    incr port_buffers
}
utl::info FLW 92 "$port_buffers input ports given a buffer"

# Every output port is driven by a buffer of its own (run top-13 left eight
# scan_out ports on their chain's last flop). The buffer stands at the port
# and takes only the port, so the flop's other loads keep their net.
set output_buffers 0
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$driver ne "" && $loads == 0 && [llength [$net getBTerms]] == 1 \
            && [string match BUF* [[$driver getMaster] getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2000)}]
    set name [free_buffer_name port_output]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block ${name}_net]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    incr output_buffers
}
utl::info FLW 101 "$output_buffers output ports given a buffer"

# The netlist joins a port to the net of its name, so the port's net takes
# that name and the buffer's input net another (run top-14 left ten output
# ports on buffers whose input net kept the port's name, which read as loops
# and as drivers that fight).
set renamed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getName] eq [$bterm getName]} continue
    set other [$block findNet [$bterm getName]]
    if {$other ne "NULL"} {
        $other rename "[$net getName]_input"
    }
    $net rename [$bterm getName]
    incr renamed
}
utl::info FLW 108 "$renamed output port nets renamed after their ports"
