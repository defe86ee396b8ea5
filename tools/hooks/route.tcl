# laypnr: extraction keeps no parasitics for a layout with a short unless
# told to, where OpenROAD's extractor goes on unasked
set extract_options -allow_connection_faults

# laypnr: timing and limits repaired on extracted wires after the route, with
# only the changed nets routed again
proc repair_routed {setup_margin hold_margin {hold_options {}}} {
    global tech bottom_layer top_layer
    set options {}
    if {[llength $hold_options]} {
        lappend options -hold_args $hold_options
    }
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}$options \
        -extract_args [list -ext_model_file $tech(rcx_rules)] \
        -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}
