source flow/common.tcl

# A level with stage procedures of its own (the revised top and engine)
# loads each stage as its flow does, with its estimates and, at the top, its
# bus layers.
if {[file exists [file join flow $level common.tcl]]} {
    source [file join flow $level common.tcl]
    rename load_stage load_flow_stage
    proc load_stage {stage} {
        load_flow_stage $stage
        router_hook ESTIMATE
        if {[llength [info commands bus_nets_to_upper_layers]]} {
            bus_nets_to_upper_layers
        }
    }
}
set_thread_count 4
set stage $::env(MARGIN_STAGE)

# An RC table under study replaces the flow's before any wire is estimated.
proc read_table {} {
    global tech
    if {[info exists ::env(MARGIN_RC)] && $::env(MARGIN_RC) ne ""} {
        source $::env(MARGIN_RC)
        set_wire_rc -clock -layer [lindex $tech(clock_layers) end]
    }
}

# each stage as its own report sees it
switch -glob $stage {
    synth {
        read_libraries
        read_physical
        read_verilog $::env(MARGIN_NETLIST)
        link_design $top
        read_constraints
    }
    2_* {
        load_stage $stage
    }
    3_* {
        load_stage $stage
        read_table
        estimate_parasitics -placement
    }
    4_1_cts {
        set clock_tree_built 1
        load_stage $stage
        read_table
        estimate_parasitics -placement
        reread_constraints
        estimate_parasitics -placement
    }
    5_1_global_route {
        set clock_tree_built 1
        load_stage $stage
        read_table
        estimate_parasitics -global_routing
        reread_constraints
        estimate_parasitics -global_routing
    }
    6_final {
        set clock_tree_built 1
        load_stage $stage
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(MARGIN_SPEF)
        }
    }
    default {
        error "stage_margins: no stage $stage"
    }
}

# setup slack of every endpoint at the slow corner
report_checks -path_delay max -scenes slow -format end -group_path_count 1000000 -digits 3 > $::env(MARGIN_OUT)

# the margin that the stage's own repair aims at
set repair_settings {3_3_detail_place placed_setup_margin 4_1_cts tree_setup_margin
    5_1_global_route global_route_setup_margin 6_final routed_setup_margin}
set repair none
if {[dict exists $repair_settings $stage]} {
    set repair [set [dict get $repair_settings $stage]]
}
set channel [open $::env(MARGIN_OUT) a]
puts $channel "repair setup margin $repair"
close $channel
puts [format "%s wns %.1f" $stage [worst_slack -max -scene slow]]
