# Shared by the revised top's stages, after the flow's own.
source flow/rev2/buses.tcl

# A stage of the revised top starts from the saved database with the buses
# on their layers, and estimates wires by the hook's rules where it has any.
proc load_rev2_stage {stage} {
    load_stage $stage
    router_hook ESTIMATE
    bus_nets_to_upper_layers
}

# the router's own settings, where it has any
proc router_hook {name} {
    if {[info exists ::env(${name}_HOOK)] && $::env(${name}_HOOK) ne ""} {
        uplevel #0 [list source $::env(${name}_HOOK)]
    }
}
