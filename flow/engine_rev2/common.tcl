# The revised engine is an engine to every shared procedure.
set level engine

# A stage of the revised engine estimates wires by the hook's rules where it
# has any.
proc load_rev2_stage {stage} {
    load_stage $stage
    router_hook ESTIMATE
}

# the router's own settings, where it has any
proc router_hook {name} {
    if {[info exists ::env(${name}_HOOK)] && $::env(${name}_HOOK) ne ""} {
        uplevel #0 [list source $::env(${name}_HOOK)]
    }
}
