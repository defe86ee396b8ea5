source flow/cluster/settings.tcl

# placement
set place_keep_repair 1
set place_rebuffer 1

# bus layers
# Nets that leave a band or cross an engine go on M6 and M7, whose
# resistance per micron is a third to a half of the lower layers'.
set bus_layers M6-M7
set bus_min_length 40.0
set bus_registers {u_broadcast.* g_row\[*\].* g_result\[*\].* u_collector.g_stream\[*\].*}

# global route
# M6 kept for a fifth along the engines' pin edges, 3 um to each side
set pin_edge_strip 3.0
set pin_edge_adjustment 0.8

# clock tree
# The release's hubs: the ingress on the south hub, the rest on the centre
# hub.
set group_hubs {
    south_* south
    * centre
}

# hold
# Hold is repaired at global route, where estimates by the extraction rules
# lie close to the final wires, and again on the extracted route, each time
# only at the ends that miss. Both aim at 9 ps: the +3.5 ps of the sign-off
# and the 5.0 ps that the ends within 30 ps of it lost to extraction, but for
# the ingress pins, whose reference register moves (run hold-drift-rev2-AB).
# The paths into the engines keep more through the constraints of the
# revised flow. A routed aim of 16 ps for all took the ingress's setup at
# sign-off to +2.8 ps (run rev2-signoff-3).
set global_route_hold_margin 9
set routed_hold_margin 9
