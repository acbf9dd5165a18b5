source flow/scripts/common.tcl
set input $::env(FLOW_DIR)/3_place.odb
source flow/scripts/read_design.tcl
estimate_parasitics -placement

# Every net toggles in one cycle of ten, so the drop is an estimate until the
# workload's activity is read.
set_power_activity -global -activity 0.1
report_power > $build/reports/3_place_power.rpt

# The supply enters over the M5 strap pins, as the top feeds it.
set_pdnsim_net_voltage -net VDD -voltage 0.70
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS \
        -voltage_file $build/reports/3_place_ir_$net.csv
}
