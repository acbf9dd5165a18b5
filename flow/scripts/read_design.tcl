source $::env(FLOW_PLATFORM)
source $::env(PLATFORM_TCL)
set_thread_count $::env(FLOW_THREADS)

set design $::env(FLOW_DESIGN)
set build $::env(FLOW_DIR)
set top_layer $::env(FLOW_TOP_LAYER)
if {![info exists extra_lefs]} { set extra_lefs {} }
if {![info exists extra_libs]} { set extra_libs {} }

# liberty by corner
set corners {slow fast}
if {[info exists ::env(FLOW_CORNER)]} { set corners $::env(FLOW_CORNER) }
set corner_libs [dict create \
    slow $::env(WC_NLDM_LIB_FILES) \
    typical $::env(TC_NLDM_LIB_FILES) \
    fast $::env(BC_NLDM_LIB_FILES)]
define_corners {*}$corners
foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
    if {[dict exists $extra_libs $corner]} {
        foreach lib [dict get $extra_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# netlist or database
if {[file extension $input] eq ".v"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $extra_lefs] {
        read_lef $lef
    }
    read_verilog $input
    link_design $design
} else {
    read_db $input
    set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
    set_global_routing_layer_adjustment M2-$top_layer 0.25
}

read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)

# Scan flops are in the netlist only after the swap, and then they may be resized.
set_dont_use [lsearch -all -inline -not $::env(FLOW_DONT_USE) SDF*]
