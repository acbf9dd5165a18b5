source flow/scripts/common.tcl
source flow/scripts/top_libs.tcl
set input $::env(FLOW_DIR)/1_floorplan.odb
source flow/scripts/read_design.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# trunk corridors from the floorplan
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    switch [[$box getTechLayer] getName] {
        M6 { set trunk_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] }
        M7 { set drop_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] }
    }
}
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# standard cell grid
# M1 and M2 rails follow the rows, M5 and M7 straps run north-south and M6
# straps east-west. The M6 and M7 offsets put each trunk corridor midway
# between a power and a ground strap. M7 straps are the top's supply pins.
set m5_width 0.12
set m5_pitch 4.32
set m6_width 0.288
set m6_pitch 8.64
set m7_width 0.544
set m7_pitch 10.8
set m6_offset [expr {fmod($trunk_y - $m6_pitch / 4 - $m6_width / 2 - $core_y + $m6_pitch, $m6_pitch)}]
set m7_offset [expr {fmod($drop_x - $m7_pitch / 4 - $m7_width / 2 - $core_x + $m7_pitch, $m7_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -spacing [expr {$m5_pitch / 2 - $m5_width}] -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -spacing [expr {$m6_pitch / 2 - $m6_width}] -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -spacing [expr {$m7_pitch / 2 - $m7_width}] -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts need 45 nm of spacing, more than the technology LEF's default.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# snapshot memories: supply bars on M4 across the whole width, crossed by M5
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width $m5_width -pitch $m5_pitch -spacing [expr {$m5_pitch / 2 - $m5_width}] -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# lanes: supply pins on M5, joined by the M6 straps
# The lanes' bottom edge is 1.05 um above the VSS rail of the south band's top
# row. With a halo of 1.0 um there, the core's M5 straps stopped above that rail
# and left it without vias along the four lanes: run top-11 read 419 mV (59.8%)
# of VSS drop on it. A halo of 0.5 um below the lanes gives it 340 vias.
define_pdn_grid -name lane -macro -cells ddc_lane -voltage_domains CORE -halo {1.0 0.5 1.0 1.0}
add_pdn_connect -grid lane -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_pdn.odb
