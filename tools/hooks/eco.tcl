# laypnr: extraction keeps no parasitics for a layout with a short unless
# told to, where OpenROAD's extractor goes on unasked
set extract_options -allow_connection_faults

# laypnr: the release's repair on extracted wires with only the changed nets
# routed again, here without cell moves, since every cell of the start keeps
# its place
proc repair_routed {setup_margin hold_margin} {
    global tech bottom_layer top_layer
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -repair_args {-skip_cell_moves -skip_placing_again} \
        -extract_args [list -ext_model_file $tech(rcx_rules)] \
        -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}
