set die_middle [expr {$die_width / 2}]

# clock generator and core reset, north middle
set clock_pins {rst_core_n clk_core clk_cfg}
set clock_pitch 1.2
set x [expr {$die_middle - $clock_pitch}]
foreach name $clock_pins {
    place_pin -pin_name $name -layer M5 -location [list $x $die_height] \
        -pin_size {0.024 0.384} -force_to_die_boundary
    set x [expr {$x + $clock_pitch}]
}
set clock_left [expr {$die_middle - 2 * $clock_pitch}]
set clock_right [expr {$die_middle + 2 * $clock_pitch}]

# sub-converter K, north above lane K, in the order of the lane's own pins
# Lane 1 lies under the middle of the edge, so its group moves west of the
# clock pins.
foreach lane $lanes {
    regexp {(\d+)$} $lane -> index
    set names [concat [bus_bits sub${index}_data 12] clk_sub$index rst_sub${index}_n sub${index}_valid \
        [lrange [bus_bits sub${index}_data 24] 12 end]]
    set box [[[ord::get_db_block] findInst $lane] getBBox]
    set lane_middle [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set start [expr {$lane_middle - 12.0}]
    set end [expr {$lane_middle + 12.0}]
    if {$start < $clock_right && $end > $clock_left} {
        set start [expr {$clock_left - 24.0}]
        set end $clock_left
    }
    spread_pins $names north $start $end M5
}

# output to the transmitter, south middle
spread_pins [concat [bus_bits out_data 64] out_valid] south [expr {$die_middle - 16.0}] [expr {$die_middle + 16.0}] M5

# configuration and test, west
set west_pins {}
foreach port [get_ports {s_axi_* rst_cfg_n scan_* test_mode}] {
    lappend west_pins [get_full_name $port]
}
set_io_pin_constraint -region left:* -pin_names $west_pins
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 0.192

