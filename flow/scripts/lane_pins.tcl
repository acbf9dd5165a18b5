set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set middle [expr {$die_width / 2}]
set edge_margin 2.0
set clock_gap 1.0

# north edge, from the sub-converter
set north [concat [bus_bits sub_data 12] clk_sub rst_sub_n sub_valid \
    [lrange [bus_bits sub_data 24] 12 end]]
spread_pins $north north [expr {$middle - 12.0}] [expr {$middle + 12.0}] M5

# The core clock enters at the middle of the south edge, under the clock gates.
place_pin -pin_name clk_core -layer M5 -location [list $middle 0.192] \
    -pin_size {0.048 0.384} -force_to_die_boundary

# south edge, west half: test, control, status and accumulators
set west [concat [bus_bits scan_in 10] [bus_bits scan_out 10] scan_en test_mode]
foreach bus {{ctl_nco_phase 32} {ctl_nco_freq 32} {ctl_skew 16} {ctl_gain 16} {ctl_offset 12}} {
    lappend west {*}[bus_bits {*}$bus]
}
lappend west ctl_nco_load ctl_load ctl_start {*}[bus_bits ctl_rd_addr 4] ctl_rst
lappend west {*}[bus_bits sts_wr_ptr 4] {*}[bus_bits sts_level 4] sts_ready sts_error sts_gap
lappend west {*}[bus_bits acc_data 48] {*}[bus_bits acc_sel 2] ctl_acc_run ctl_enable
spread_pins $west south $edge_margin [expr {$middle - $clock_gap}] M5

# south edge, east half: exchange and baseband
set east {}
foreach bus {{xo_data 32} {xo_next 16} {xi_data 96} {yo_data 32} {yo_next 16} {yi_data 64} {bb_data 64}} {
    lappend east {*}[bus_bits {*}$bus]
}
spread_pins $east south [expr {$middle + $clock_gap}] [expr {$die_width - $edge_margin}] M5

set placed [llength [concat $north $west $east clk_core]]
set ports [llength [[ord::get_db_block] getBTerms]]
if {$placed != $ports} {
    utl::error FLW 14 "$placed of $ports ports placed"
}
